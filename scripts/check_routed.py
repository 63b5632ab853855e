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




def check_level(folder, level, listed):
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
        (f"constrained_{level}", checks["check_setup_clean"] == 1, "unconstrained endpoints or unclocked registers" if checks["check_setup_clean"] != 1 else "every endpoint constrained"),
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
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = 0
    for folder in args.folders:
        try:
            failures += check_level(folder, folder.name, listed)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
