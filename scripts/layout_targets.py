#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402

SLVT_MAX_PCT = 35.0
HOLD_BUFFER_MAX_PCT = 7.0
UTILIZATION_MAX_PCT = {"ldq_bank": 56.0, "ldq_pred": 62.0}
CHANNEL_MAX_UM = 12.0
PARTITIONS = ("ldq_bank", "ldq_pred")

# The hold repair names every buffer it inserts hold<N>, and no other step of the flow uses
# that prefix, so the inserted buffers are found by name in the DEF or the netlist.
HOLD_BUFFER = re.compile(r"(^|[./])hold\d+$")


class Figures:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.cells = []
        self.taps = []
        self.macros = []
        for component in layout.components.values():
            master = masters.get(component.master)
            if master is None:
                raise layout_data.LayoutError(f"{layout.path}: no LEF for {component.master}")
            if master.kind.startswith("BLOCK"):
                self.macros.append((component, master))
            elif master.kind == "CORE WELLTAP":
                self.taps.append((component, master))
            elif master.kind == "CORE SPACER":
                continue
            elif master.kind.startswith("CORE"):
                self.cells.append((component, master))
            else:
                raise layout_data.LayoutError(f"{layout.path}: {component.name} is a {master.kind or 'classless'} cell")
        if not self.cells:
            raise layout_data.LayoutError(f"{layout.path}: no standard cells")
        self.cell_area = sum(master.area for component, master in self.cells)

    def slvt(self):
        slvt = sum(1 for component, master in self.cells if master.name.endswith("_ASAP7_75t_SL"))
        share = 100.0 * slvt / len(self.cells)
        verdict = "PASS" if share <= SLVT_MAX_PCT else "FAIL"
        return verdict, f"SLVT share {share:.1f}% ({slvt} of {len(self.cells)} cells), limit {SLVT_MAX_PCT:.0f}%"

    def hold_buffers(self):
        found = [(component, master) for component, master in self.cells if HOLD_BUFFER.search(component.name)]
        wrong = [component.name for component, master in found if not master.name.startswith(("BUF", "HB"))]
        if wrong:
            return "FAIL", f"hold-buffer names on cells that are no buffer: {', '.join(wrong[:3])}"
        area = sum(master.area for component, master in found)
        share = 100.0 * area / self.cell_area
        verdict = "PASS" if share < HOLD_BUFFER_MAX_PCT else "FAIL"
        return verdict, (f"hold-buffer area {share:.2f}% ({len(found)} buffers, {area:.1f} of {self.cell_area:.1f} um2), "
                         f"limit under {HOLD_BUFFER_MAX_PCT:.0f}%")

    def utilization(self):
        limit = UTILIZATION_MAX_PCT[self.layout.design]
        x1, y1, x2, y2 = self.layout.core(self.masters)
        core = (x2 - x1) * (y2 - y1)
        macro_area = sum(master.area for component, master in self.macros)
        tap_area = sum(master.area for component, master in self.taps)
        share = 100.0 * (self.cell_area + tap_area) / (core - macro_area)
        verdict = "PASS" if round(share, 1) <= limit else "FAIL"
        return verdict, (f"utilization {share:.1f}% ({self.cell_area + tap_area:.0f} um2 of cells and taps over "
                         f"{core - macro_area:.0f} um2 of core outside the macros), limit {limit:.0f}%")

    def channels(self):
        blocks = [(component.name, layout_data.footprint(component, master)) for component, master in self.macros
                  if master.name in PARTITIONS]
        if len(blocks) != 5:
            return "FAIL", f"{len(blocks)} partition instances, expected 5"
        gaps = []
        for (name_a, a), (name_b, b) in itertools.combinations(blocks, 2):
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap < 0:
                    return "FAIL", f"{name_a} and {name_b} overlap"
                between = any(box[axis] >= low[axis + 2] and box[axis + 2] <= high[axis]
                              and min(box[other + 2], a[other + 2], b[other + 2]) > max(box[other], a[other], b[other])
                              for name, box in blocks if name not in (name_a, name_b))
                if not between:
                    gaps.append((gap, name_a, name_b))
        if not gaps:
            return "FAIL", "no channel between partitions found"
        widest = max(gaps)
        verdict = "PASS" if widest[0] <= CHANNEL_MAX_UM + 1e-6 else "FAIL"
        listing = ", ".join(f"{a}-{b} {gap:.2f}" for gap, a, b in sorted(gaps, key=lambda item: item[1:]))
        return verdict, f"widest channel {widest[0]:.2f} um ({listing}), limit {CHANNEL_MAX_UM:.0f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--revision", action="store_true",
                        help="an ECO revision on the frozen floorplan: utilization is the base's target, "
                             "so it is printed and not judged")
    args = parser.parse_args()

    try:
        masters = layout_data.read_lefs(layout_data.KIT_LEFS + [pathlib.Path(path) for path in args.lef])
        layout = layout_data.Layout(args.def_file)
        figures = Figures(layout, masters)
        items = [figures.slvt(), figures.hold_buffers()]
        if layout.design in UTILIZATION_MAX_PCT:
            verdict, text = figures.utilization()
            items.append(("INFO", text + ", the base's target, not judged on a revision") if args.revision else (verdict, text))
        elif layout.design == "ldq_top":
            items.append(figures.channels())
        else:
            raise layout_data.LayoutError(f"unknown level {layout.design}")
    except (layout_data.LayoutError, OSError, ValueError) as error:
        print(f"FAIL layout targets: {error}")
        return 1

    for verdict, text in items:
        print(f"{verdict} {layout.design} {text}")
    judged = [verdict for verdict, text in items if verdict != "INFO"]
    failed = sum(verdict != "PASS" for verdict in judged)
    print(f"{'FAIL' if failed else 'PASS'} layout targets {layout.design}: {len(judged) - failed} of {len(judged)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
