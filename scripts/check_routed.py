#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pending import pending_keys  # noqa: E402

SUMMARY_FIELDS = ("wns_ps", "tns_ps", "hold_ps", "cells", "cell_area_um2")
CHECK_FIELDS = ("unrouted_nets", "unconnected_supply_pins", "check_setup_clean")
UNMATCHED = re.compile(r"\[WARNING STA-(0366|0363|0471|0349|0350|0391)\]")
VIOLATION = re.compile(r"^\s*violation type:", re.IGNORECASE)
SETUP_WARNING = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.$")
ACCEPTED_KINDS = ("unconstrained endpoints", "unconstrained endpoint",
                  "input ports missing set_input_delay", "input port missing set_input_delay")


def read_pairs(path, stage, fields):
    words = path.read_text().split()
    if stage:
        if len(words) < 2 or words[1] != stage:
            raise ValueError(f"{path}: not a {stage} summary")
        words = words[2:]
    values = dict(zip(words[0::2], words[1::2]))
    missing = [name for name in fields if name not in values]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return {name: float(values[name]) for name in fields}




def read_allowed(path):
    allowed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise ValueError(f"{path}:{number}: a line needs a level, a name and a reason")
        allowed.setdefault(fields[0], set()).add(fields[1])
    return allowed


def setup_warnings(log):
    """The names that check_setup lists in the finish log, by kind of warning."""
    lines = log.read_text(errors="replace").splitlines()
    found = {}
    index = 0
    while index < len(lines):
        match = SETUP_WARNING.match(lines[index])
        index += 1
        if not match:
            continue
        count, kind = int(match.group(1)), match.group(2)
        names = []
        while index < len(lines) and lines[index].startswith("  ") and len(names) < count:
            names.append(lines[index].strip())
            index += 1
        if len(names) != count:
            raise ValueError(f"{log}: '{kind}' lists {len(names)} names, not {count}")
        found.setdefault(kind, set()).update(names)
    return found


def constrained(folder, level, clean, allowed):
    """check_setup is clean, or it warns only of endpoints and ports that the list accepts."""
    if clean == 1:
        return True, "every endpoint constrained"
    log = folder / "logs" / "finish.log"
    if not log.exists():
        raise ValueError(f"{log}: missing")
    found = setup_warnings(log)
    if not found:
        return False, "check_setup not clean, and its warnings are not in the finish log"
    other = sorted(kind for kind in found if kind not in ACCEPTED_KINDS)
    names = set().union(*(found[kind] for kind in found if kind in ACCEPTED_KINDS)) if len(other) < len(found) else set()
    unlisted = sorted(names - allowed.get(level, set()))
    if other or unlisted:
        return False, "check_setup: " + "; ".join([f"'{kind}'" for kind in other] + [f"{name} not listed" for name in unlisted])
    return True, f"every endpoint constrained but {len(names)} listed in the accepted endpoints"


def check_level(folder, level, listed, allowed):
    reports = folder / "reports"
    summary = read_pairs(reports / "final.summary", "final", SUMMARY_FIELDS)
    checks = read_pairs(reports / "final.checks", None, CHECK_FIELDS)
    drc_report = reports / "route_drc.rpt"
    if not drc_report.exists():
        raise ValueError(f"{drc_report}: missing")
    drc = sum(1 for line in drc_report.read_text().splitlines() if VIOLATION.match(line))
    unmatched = 0
    for log in sorted((folder / "logs").glob("*.log")):
        unmatched += sum(1 for line in log.read_text(errors="replace").splitlines() if UNMATCHED.search(line))

    results = [
        (f"routed_wns_{level}", summary["wns_ps"] >= 0, f"routed setup WNS {summary['wns_ps']:+.1f} ps"),
        (f"routed_hold_{level}", summary["hold_ps"] >= 0, f"routed hold WNS {summary['hold_ps']:+.1f} ps"),
        (f"router_drc_{level}", drc == 0, f"{drc} router DRC violations"),
        (None, checks["unrouted_nets"] == 0, f"{int(checks['unrouted_nets'])} unrouted nets"),
        (None, checks["unconnected_supply_pins"] == 0, f"{int(checks['unconnected_supply_pins'])} unconnected supply pins"),
        (f"constrained_{level}", *constrained(folder, level, checks["check_setup_clean"], allowed)),
        (None, unmatched == 0, f"{unmatched} constraints that match nothing"),
    ]
    failures = 0
    for key, passed, text in results:
        verdict = "PASS" if passed else ("PENDING" if key in listed else "FAIL")
        print(f"{verdict} {level}: {text}")
        failures += verdict == "FAIL"
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--allowed", type=pathlib.Path, default=pathlib.Path("constraints/unconstrained.txt"))
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    try:
        allowed = read_allowed(args.allowed)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    failures = 0
    for folder in args.folders:
        try:
            failures += check_level(folder, folder.name, listed, allowed)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
