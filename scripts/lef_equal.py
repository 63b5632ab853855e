"""Holds a partition's abstract to its base: the same macro header, pins with the same shapes,
and the same obstructions, in any order of the pins."""
import argparse
import re
import sys

PIN_START = re.compile(r"^  PIN (\S+)$")


def blocks(path):
    """Header lines, each pin's lines by name, and the obstruction lines of one macro."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    header, pins, obstructions = [], {}, []
    current = None
    section = "header"
    for line in lines:
        match = PIN_START.match(line)
        if match:
            current = match.group(1)
            if current in pins:
                raise ValueError(f"{path}: pin {current} appears twice")
            pins[current] = [line]
            section = "pin"
        elif section == "pin":
            pins[current].append(line)
            if line == f"  END {current}":
                section = "between"
        elif line == "  OBS":
            section = "obs"
            obstructions.append(line)
        elif section == "obs":
            obstructions.append(line)
            if line == "  END":
                section = "tail"
        else:
            header.append(line)
    if section not in ("tail", "between") or not pins:
        raise ValueError(f"{path}: no complete macro with pins")
    return header, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()
    try:
        base = blocks(args.base)
        other = blocks(args.other)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1
    problems = []
    if base[0] != other[0]:
        problems.append("the macro headers differ")
    missing = sorted(set(base[1]) - set(other[1]))
    added = sorted(set(other[1]) - set(base[1]))
    if missing or added:
        problems.append(f"pins missing {missing[:5]}, added {added[:5]}")
    differing = sorted(name for name in set(base[1]) & set(other[1]) if base[1][name] != other[1][name])
    if differing:
        problems.append(f"{len(differing)} pins differ in shape or use, such as {differing[0]}")
    if base[2] != other[2]:
        problems.append("the obstructions differ")
    for problem in problems:
        print(f"FAIL abstract {args.other}: {problem}")
    if problems:
        return 1
    print(f"PASS abstract {args.other} equals {args.base}: {len(base[1])} pins and "
          f"{len(base[2]) - 2} obstruction lines, pins in any order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
