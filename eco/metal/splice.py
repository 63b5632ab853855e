import argparse
import os
import re
import sys

STATEMENT = re.compile(rb"^\s*- ")
ROUTING = re.compile(rb"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
OPTION = re.compile(rb"^\s*\+ ")
CONNECTION = re.compile(rb"\(\s*(\S+)\s+(\S+)\s*\)")


class DefNets:
    """A DEF split into its NETS statements and every other line."""

    def __init__(self, path):
        self.path = path
        self.before = []
        self.after = []
        self.names = []
        self.statements = {}
        with open(path, "rb") as handle:
            lines = handle.readlines()
        start = end = None
        for number, line in enumerate(lines):
            if start is None and line.startswith(b"NETS "):
                start = number
            elif start is not None and line.startswith(b"END NETS"):
                end = number
                break
        if start is None or end is None:
            sys.exit(f"splice: no NETS section in {path}")
        self.before = lines[:start + 1]
        self.after = lines[end:]
        current = None
        for number in range(start + 1, end):
            line = lines[number]
            if current is None:
                if not STATEMENT.match(line):
                    sys.exit(f"splice: {path}:{number + 1} is outside any net statement")
                current = [line]
            else:
                current.append(line)
            if line.rstrip().endswith(b";"):
                name = current[0].split()[1].decode("latin-1")
                if name in self.statements:
                    sys.exit(f"splice: net {name} appears twice in {path}")
                self.names.append(name)
                self.statements[name] = current
                current = None
        if current is not None:
            sys.exit(f"splice: the last net statement in {path} has no end")

    def vias(self):
        """Via definitions of the VIAS section, by name."""
        found = {}
        inside = False
        current = None
        for line in self.before:
            if line.startswith(b"VIAS "):
                inside = True
            elif line.startswith(b"END VIAS"):
                break
            elif inside:
                current = line if current is None else current + line
                if line.rstrip().endswith(b";"):
                    found[current.split()[1]] = current
                    current = None
        return found

    def parts(self, name):
        """Header and routing lines of a net, without the closing semicolon."""
        lines = list(self.statements[name])
        last = lines[-1].rstrip()
        lines[-1] = last[:-1].rstrip() + b"\n"
        for index, line in enumerate(lines):
            if ROUTING.match(line):
                routing = lines[index:]
                for other in routing[1:]:
                    if OPTION.match(other) and not ROUTING.match(other):
                        sys.exit(f"splice: net {name} in {self.path} has options after its wiring")
                return lines[:index], routing
        return lines, []

    def connections(self, name):
        header, _ = self.parts(name)
        return sorted(CONNECTION.findall(b" ".join(header)))

    def routed(self):
        return [name for name in self.names if self.parts(name)[1]]


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"splice: no net is listed in {path}")
    return names


def compare(first, second, listed, allow_same=False, edited=False):
    """Fails unless the two DEFs differ in the listed nets' wiring alone, and in all of it. After
    netlist edits the listed nets may also connect other pins, or be new."""
    problems = []
    outside_first = first.before[:-1] + first.after if edited else first.before + first.after
    outside_second = second.before[:-1] + second.after if edited else second.before + second.after
    if outside_first != outside_second:
        for a, b in zip(outside_first, outside_second):
            if a != b:
                problems.append(f"a line outside the nets differs: {a.decode('latin-1').strip()!r}")
                break
        else:
            problems.append("the lines outside the nets differ in number")
    kept = [name for name in second.names if not (edited and name in listed and name not in first.statements)]
    if first.names != kept:
        problems.append("the nets differ in names or order")
    added = sorted(set(second.names) - set(first.names))
    if edited:
        unlisted = [name for name in added if name not in listed]
        if unlisted:
            problems.append(f"{len(unlisted)} new nets are not listed: {' '.join(unlisted[:10])}")
        rerouted_new = [name for name in added if second.parts(name)[1]]
    rerouted = []
    changed = []
    for name in first.names:
        if name not in second.statements:
            continue
        header_a, routing_a = first.parts(name)
        header_b, routing_b = second.parts(name)
        if header_a != header_b:
            changed.append(name)
        if routing_a != routing_b:
            rerouted.append(name)
    if edited:
        changed = [name for name in changed if name not in listed]
        rerouted += rerouted_new
    missing = sorted(set(listed) - set(rerouted))
    extra = sorted(set(rerouted) - set(listed))
    print(f"{first.path} against {second.path}: {len(first.names)} nets, {len(added)} new, {len(rerouted)} with other wiring, "
          f"{len(listed)} listed, {len(changed)} unlisted with other connections or options")
    if missing and not allow_same:
        problems.append(f"{len(missing)} listed nets keep their wiring: {' '.join(missing[:10])}")
    if extra:
        problems.append(f"{len(extra)} nets not listed have other wiring: {' '.join(extra[:10])}")
    if changed:
        problems.append(f"{len(changed)} nets differ in more than their wiring: {' '.join(changed[:10])}")
    for problem in problems:
        print(f"FAIL {problem}")
    return not problems


def splice(patched, routed, output):
    nets = set(routed.routed())
    if not nets:
        sys.exit(f"splice: {routed.path} has no routed net")
    defined = patched.vias()
    for name, text in routed.vias().items():
        if defined.get(name) != text:
            sys.exit(f"splice: via {name.decode('latin-1')} of {routed.path} is not defined alike in {patched.path}")
    for name in nets:
        if name not in patched.statements:
            sys.exit(f"splice: net {name} of {routed.path} is not in {patched.path}")
        if patched.connections(name) != routed.connections(name):
            sys.exit(f"splice: net {name} connects other pins in {routed.path} than in {patched.path}")
    with open(output, "wb") as handle:
        handle.writelines(patched.before)
        for name in patched.names:
            if name not in nets:
                handle.writelines(patched.statements[name])
                continue
            header, _ = patched.parts(name)
            _, wiring = routed.parts(name)
            wiring = list(wiring)
            wiring[-1] = wiring[-1].rstrip(b"\n") + b" ;\n"
            handle.writelines(header + wiring)
        handle.writelines(patched.after)
    print(f"spliced {len(nets)} nets from {routed.path} into {output}")


def strip(source, listed, output):
    for name in listed:
        if name not in source.statements:
            sys.exit(f"splice: listed net {name} is not in {source.path}")
    with open(output, "wb") as handle:
        handle.writelines(source.before)
        for name in source.names:
            if name not in listed:
                handle.writelines(source.statements[name])
                continue
            header, _ = source.parts(name)
            header = list(header)
            header[-1] = header[-1].rstrip(b"\n") + b" ;\n"
            handle.writelines(header)
        handle.writelines(source.after)
    print(f"stripped the wiring of {len(listed)} nets from {source.path} into {output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("splice", help="put the routed nets' wiring into the patched DEF, then check")
    run.add_argument("patched", help="the patched DEF")
    run.add_argument("routed", help="DEF with the new wiring of the listed nets")
    run.add_argument("nets", help="file of the listed nets, one a line")
    run.add_argument("output", help="the spliced DEF")
    check = commands.add_parser("compare", help="only check that two DEFs differ in the listed nets' wiring")
    check.add_argument("patched", help="the DEF before")
    check.add_argument("output", help="the DEF after")
    check.add_argument("nets", help="file of the listed nets, one a line")
    check.add_argument("--allow-same", action="store_true",
                       help="listed nets may keep their wiring, as when the router draws it again unchanged")
    check.add_argument("--edited", action="store_true",
                       help="the second DEF has netlist edits: listed nets may connect other pins or be new")
    remove = commands.add_parser("strip", help="remove the listed nets' wiring, then check")
    remove.add_argument("patched", help="the routed DEF")
    remove.add_argument("nets", help="file of the listed nets, one a line")
    remove.add_argument("output", help="the DEF without their wiring")
    args = parser.parse_args()

    listed = read_list(args.nets)
    patched = DefNets(args.patched)
    if args.command == "splice":
        splice(patched, DefNets(args.routed), args.output)
    elif args.command == "strip":
        strip(patched, set(listed), args.output)
    if not compare(patched, DefNets(args.output), listed, getattr(args, "allow_same", False),
                   getattr(args, "edited", False)):
        if args.command != "compare":
            os.remove(args.output)
            print(f"removed {args.output}")
        sys.exit(1)
    print(f"PASS {args.output} differs from {args.patched} in the wiring of the {len(listed)} listed nets alone")


if __name__ == "__main__":
    main()
