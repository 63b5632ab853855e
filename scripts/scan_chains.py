#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402

PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_PASSING = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
SYNCHRONIZER_FIRST = re.compile(r"(^|\.)u_sync[^.]*\.stage1\$")


class ChainError(Exception):
    pass


class Level:
    def __init__(self, def_path, masters, blocks):
        self.layout = layout_data.Layout(def_path)
        self.masters = masters
        self.blocks = blocks
        self.pin_net, self.drivers = layout_data.connectivity(self.layout, masters)
        self.sinks = self.layout.nets

    def master(self, inst):
        return self.layout.components[inst].master

    def port_net(self, port):
        pin = self.layout.pins.get(port)
        if pin is None:
            raise ChainError(f"{self.layout.design} has no port {port}")
        return pin.net

    def scan_sinks(self, net, inverted, depth=0):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        for inst, pin in self.sinks.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master = self.master(inst)
            if self.masters[master].directions.get(pin) != "INPUT":
                continue
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst, inverted))
            elif inst in self.blocks_in_use() and pin.startswith("scan_in["):
                found.append(("block", (inst, pin), inverted))
            elif PASSING.match(master) and depth < 32:
                outputs = self.masters[master].outputs()
                if len(outputs) != 1:
                    continue
                out_net = self.pin_net.get((inst, outputs[0]))
                if out_net is not None:
                    found.extend(self.scan_sinks(out_net, inverted ^ master.startswith(("INV", "CKINV")), depth + 1))
        return found

    def blocks_in_use(self):
        if not hasattr(self, "_block_insts"):
            self._block_insts = {name for name, component in self.layout.components.items()
                                 if component.master in self.blocks}
        return self._block_insts

    def clock_root(self, inst, pin="CLK"):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None:
                raise ChainError(f"clock pin {inst}/{pin} is not connected")
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"clock net {net} of {inst} has no driver")
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if not CLOCK_PASSING.match(master):
                raise ChainError(f"clock of {inst} passes {driver[0]} ({master})")
            source = "CLK" if master.startswith("ICG") else "A"
            net = self.pin_net.get((driver[0], source))
        raise ChainError(f"clock of {inst} is deeper than 64 stages")

    def trace(self, index):
        """One chain from scan_in[index] to scan_out[index]."""
        chain = {"index": index, "flops": 0, "inversions": 0, "clocks": set(), "first": None,
                 "last": None, "through": []}
        net = self.port_net(f"scan_in[{index}]")
        inverted = False
        visited = set()
        while True:
            sinks = self.scan_sinks(net, inverted)
            if len(sinks) != 1:
                names = ", ".join(sorted({str(sink[1]) for sink in sinks})[:4]) or "nothing"
                raise ChainError(f"chain {index}: net {net} reaches {names}, not exactly one scan input")
            kind, target, inverted = sinks[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {target}")
                chain["inversions"] += int(inverted)
                return chain
            if kind == "flop":
                if target in visited:
                    raise ChainError(f"chain {index} loops at {target}")
                visited.add(target)
                chain["flops"] += 1
                chain["inversions"] += int(inverted) + 1
                chain["clocks"].add(self.clock_root(target))
                chain["first"] = chain["first"] or target
                chain["last"] = target
                net = self.pin_net.get((target, "QN"))
                inverted = False
            else:
                inst, pin = target
                inner = self.blocks[self.master(inst)]
                inner_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                part = inner.trace(inner_index)
                if len(part["clocks"]) != 1:
                    raise ChainError(f"chain {index}: {inst} chain {inner_index} has clocks {sorted(part['clocks'])}")
                chain["clocks"].add(self.clock_root(inst, next(iter(part["clocks"]))))
                chain["flops"] += part["flops"]
                chain["inversions"] += int(inverted) + part["inversions"]
                chain["first"] = chain["first"] or f"{inst}/{part['first']}"
                chain["last"] = f"{inst}/{part['last']}"
                chain["through"].append(inst)
                net = self.pin_net.get((inst, f"scan_out[{inner_index}]"))
                inverted = False
            if net is None:
                raise ChainError(f"chain {index}: {target} drives no net")

    def chains(self):
        ports = layout_data.buses(self.layout)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise ChainError(f"{self.layout.design} has no scan_in or scan_out bus")
        count = ports["scan_in"][1]
        if ports["scan_out"][1] != count:
            raise ChainError(f"{self.layout.design}: {count} scan inputs but {ports['scan_out'][1]} outputs")
        return [self.trace(index) for index in range(count)]

    def scan_flops(self):
        return sum(1 for component in self.layout.components.values() if SCAN_FLOP.match(component.master))


def load(def_path, block_defs, block_lefs):
    masters = layout_data.read_lefs(layout_data.KIT_LEFS + [pathlib.Path(path) for path in block_lefs])
    blocks = {}
    for path in block_defs:
        block = Level(path, masters, {})
        blocks[block.layout.design] = block
    return Level(def_path, masters, blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--block-def", action="append", default=[])
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--json", type=pathlib.Path)
    args = parser.parse_args()

    try:
        level = load(args.def_file, args.block_def, args.block_lef)
        chains = level.chains()
    except (layout_data.LayoutError, ChainError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    for chain in chains:
        chain["clocks"] = sorted(chain["clocks"])
        chain["invert"] = chain["inversions"] % 2 == 1
        chain["last_is_synchronizer"] = bool(SYNCHRONIZER_FIRST.search(chain["last"].split("/")[-1]))
    total = sum(chain["flops"] for chain in chains)
    own = level.scan_flops() + sum(block.scan_flops() for name, block in level.blocks.items()
                                   for inst in level.blocks_in_use() if level.master(inst) == name)
    summary = {"design": level.layout.design, "chains": chains, "chained_flops": total, "scan_flops": own}
    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps(summary, indent=1) + "\n")
    for chain in chains:
        print(f"chain {chain['index']}: {chain['flops']} flops, clock {' '.join(chain['clocks'])}, "
              f"{'inverting' if chain['invert'] else 'not inverting'}, last {chain['last']}")
    verdict = "PASS" if total == own else "FAIL"
    print(f"{verdict} scan chains {level.layout.design}: {len(chains)} chains hold {total} of {own} scan flops")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
