#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402
from pending import pending_keys  # noqa: E402
import layout_targets  # noqa: E402
import scan_chains  # noqa: E402

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
EDGE_TOLERANCE_UM = 1.0

LEVELS = {
    "ldq_top": {
        "sides": {
            "west": ["ldx*", "sta*"],
            "north": ["dsp_*", "ret_*", "fl_*", "lrb_out_*"],
            "south": ["snp_*", "apb_*", "pclk", "presetn", "clk", "rst_n", "scan_*", "lrb_in_*"],
        },
        "orientations": {"u_bank0": "MX", "u_bank1": "R180", "u_bank2": "R0", "u_bank3": "MY", "u_pred": "R0"},
        "max_layer": "M7",
        "chains": 13,
        "keepouts": False,
    },
    "ldq_bank": {
        "sides": {
            "south": ["ld*", "al_*"],
            "north": ["st*", "sn_*", "vio_*", "lq_head*", "sq_*", "clk", "rst_n", "scan_*"],
        },
        "orientations": {"u_pchash.u_macro": "MX"},
        "max_layer": "M6",
        "chains": 2,
        "keepouts": True,
    },
    "ldq_pred": {
        # Dispatch pins on the north edge (specification, pin plan); every other pin on the west edge.
        "sides": {"north": ["dsp_*"], "west": ["!dsp_*"]},
        "orientations": {
            "u_ssit0.u_macro": "MY", "u_ssit1.u_macro": "R0", "u_ssit2.u_macro": "MY", "u_ssit3.u_macro": "R0",
            "u_ssit4.u_macro": "R180", "u_ssit5.u_macro": "MX", "u_ssit6.u_macro": "R180", "u_ssit7.u_macro": "MX",
        },
        "max_layer": "M5",
        "chains": 2,
        "keepouts": True,
    },
}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def matches(name, pattern):
    """A pattern that starts with '!' matches every name that the rest does not match."""
    if pattern.startswith("!"):
        return not fnmatch.fnmatchcase(name, pattern[1:])
    return fnmatch.fnmatchcase(name, pattern)


def pin_sides(layout, rules):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    wrong = []
    unplaced = []
    checked = 0
    for pin in layout.pins.values():
        if pin.direction not in ("INPUT", "OUTPUT"):
            continue
        if pin.x is None:
            unplaced.append(pin.name)
            continue
        distances = {"west": pin.x - die_x1, "east": die_x2 - pin.x, "south": pin.y - die_y1, "north": die_y2 - pin.y}
        side, distance = min(distances.items(), key=lambda item: item[1])
        expected = [edge for edge, patterns in rules.items()
                    if any(matches(pin.name, pattern) for pattern in patterns)]
        checked += 1
        if distance > EDGE_TOLERANCE_UM or side not in expected:
            wrong.append(f"{pin.name} on {side if distance <= EDGE_TOLERANCE_UM else 'no edge'}"
                         f" (wanted {' or '.join(expected) or 'none listed'})")
    if unplaced or wrong or not checked:
        listing = ", ".join((unplaced + wrong)[:4])
        return "FAIL", f"pin sides: {len(unplaced)} unplaced and {len(wrong)} on the wrong side of {checked} ({listing})"
    return "PASS", f"pin sides: {checked} signal pins on their edges"


def orientations(layout, wanted):
    wrong = []
    for name, orientation in wanted.items():
        component = layout.components.get(name)
        if component is None:
            wrong.append(f"{name} missing")
        elif component.status not in ("FIXED", "PLACED") or ORIENTATIONS.get(component.orient) != orientation:
            wrong.append(f"{name} {ORIENTATIONS.get(component.orient, component.orient)} {component.status}"
                         f" (wanted {orientation} FIXED)")
        elif component.status != "FIXED":
            wrong.append(f"{name} not fixed")
    if wrong:
        return "FAIL", f"macro orientation: {', '.join(wrong[:4])}"
    return "PASS", f"macro orientation: {len(wanted)} macros fixed as planned"


def keepouts(layout, masters, path, required):
    regions = []
    if path is not None and path.exists():
        for line in path.read_text().splitlines():
            match = re.fullmatch(r"create_blockage -region \{(\S+) (\S+) (\S+) (\S+)\} -max_density (\S+)", line.strip())
            if match:
                regions.append(tuple(float(value) for value in match.groups()))
            elif line.strip():
                return "FAIL", f"keep-outs: unparsed line in {path}: {line.strip()}"
    elif required:
        return "FAIL", f"keep-outs: no keep-out file {path}"
    if required and not regions:
        return "FAIL", f"keep-outs: {path} holds none"
    if not regions:
        return "PASS", "keep-outs: none planned at this level"
    worst = None
    over = []
    for x1, y1, x2, y2, density in regions:
        used = 0.0
        for component in layout.components.values():
            master = masters[component.master]
            if master.kind.startswith("BLOCK") or master.kind == "CORE SPACER" or component.x is None:
                continue
            cx1, cy1, cx2, cy2 = layout_data.footprint(component, master)
            width = min(cx2, x2) - max(cx1, x1)
            height = min(cy2, y2) - max(cy1, y1)
            if width > 0 and height > 0:
                used += width * height
        share = 100.0 * used / ((x2 - x1) * (y2 - y1))
        margin = share - density
        if worst is None or margin > worst[0]:
            worst = (margin, share, density)
        if share > density:
            over.append(f"{share:.0f}% in ({x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}) against {density:.0f}%")
    if over:
        return "FAIL", f"keep-outs: {len(over)} of {len(regions)} over their density ({'; '.join(over[:3])})"
    return "PASS", f"keep-outs: {len(regions)} regions, densest {worst[1]:.0f}% against {worst[2]:.0f}%"


def layers(layout, setup_path, limits_path, wanted):
    problems = []
    settings = {}
    if not setup_path.exists():
        return "FAIL", f"routing layers: no settings file {setup_path}"
    for line in setup_path.read_text().splitlines():
        match = re.fullmatch(r"\s*set (max_layer|supply_layer) (\S+)\s*", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("max_layer", "supply_layer"):
        if settings.get(name) != wanted:
            problems.append(f"{setup_path} sets {name} {settings.get(name, 'nothing')}")
    if not limits_path.exists():
        problems.append(f"no limits file {limits_path}")
    else:
        routing = tomllib.loads(limits_path.read_text()).get("routing", {})
        for key in ("top_layer", "top_supply_layer"):
            if routing.get(key) != wanted:
                problems.append(f"{limits_path} has {key} {routing.get(key, 'unset')}")
    used = sorted(layout.layers, key=lambda name: layer_number(name) or 99)
    above = [name for name in used if layer_number(name) is None or layer_number(name) > layer_number(wanted)]
    if above:
        problems.append(f"the layout uses {', '.join(above)}")
    if problems:
        return "FAIL", f"routing layers: {'; '.join(problems)}"
    return "PASS", f"routing layers: M1 to {wanted} in the settings, the limits and the layout ({used[-1]} highest used)"


def chains(def_path, block_defs, block_lefs, count):
    try:
        level = scan_chains.load(def_path, block_defs, block_lefs)
        traced = level.chains()
    except scan_chains.ChainError as error:
        return "FAIL", f"scan chains: {error}"
    problems = []
    if len(traced) != count:
        problems.append(f"{len(traced)} chains, planned {count}")
    for chain in traced:
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {chain['index']} has clocks {' '.join(sorted(chain['clocks']))}")
        last = chain["last"].split("/")[-1]
        if scan_chains.SYNCHRONIZER_FIRST.search(last):
            problems.append(f"chain {chain['index']} ends on {chain['last']}")
    if problems:
        return "FAIL", f"scan chains: {'; '.join(problems[:4])}"
    clocks = sorted({clock for chain in traced for clock in chain["clocks"]})
    return "PASS", (f"scan chains: {len(traced)} chains of one clock each ({' '.join(clocks)}), "
                    f"none ending on a synchronizer's first stage")




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block-def", action="append", default=[])
    parser.add_argument("--keepouts", type=pathlib.Path)
    parser.add_argument("--setup", type=pathlib.Path)
    parser.add_argument("--limits", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    try:
        masters = layout_data.read_lefs(layout_data.KIT_LEFS + [pathlib.Path(path) for path in args.lef])
        layout = layout_data.Layout(args.def_file)
        if layout.design not in LEVELS:
            raise layout_data.LayoutError(f"unknown level {layout.design}")
        rules = LEVELS[layout.design]
        setup = args.setup or pathlib.Path("flow") / layout.design / "setup.tcl"
        limits = args.limits or pathlib.Path("signoff") / f"{layout.design}.limits.toml"
        items = []
        if layout.design in layout_targets.UTILIZATION_MAX_PCT:
            verdict, text = layout_targets.Figures(layout, masters).utilization()
            # a utilization miss that the pending list names, with its figure, does not fail
            if verdict == "FAIL" and f"utilization_{layout.design}" in pending_keys(args.pending):
                verdict = "PENDING"
            items.append((verdict, text))
        items.append(keepouts(layout, masters, args.keepouts, rules["keepouts"]))
        items.append(pin_sides(layout, rules["sides"]))
        items.append(orientations(layout, rules["orientations"]))
        items.append(chains(args.def_file, args.block_def, args.lef, rules["chains"]))
        items.append(layers(layout, setup, limits, rules["max_layer"]))
    except (layout_data.LayoutError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL floorplan {pathlib.Path(args.def_file).name}: {error}")
        return 1

    for verdict, text in items:
        print(f"{verdict} {layout.design} {text}")
    failed = sum(verdict == "FAIL" for verdict, text in items)
    pending = sum(verdict == "PENDING" for verdict, text in items)
    print(f"{'FAIL' if failed else 'PASS'} floorplan {layout.design}: {len(items) - failed - pending} of {len(items)} met"
          + (f", {pending} pending" if pending else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
