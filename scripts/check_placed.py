#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pending import pending_keys  # noqa: E402

FIELDS = ("wns_ps", "tns_ps", "hold_ps", "cells", "cell_area_um2")


def read_summary(path):
    words = path.read_text().split()
    if len(words) < 2 + 2 * len(FIELDS) or words[1] != "place":
        raise ValueError(f"{path}: not a placement summary: {' '.join(words)!r}")
    values = dict(zip(words[2::2], words[3::2]))
    missing = [name for name in FIELDS if name not in values]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return words[0], {name: float(values[name]) for name in FIELDS}




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summaries", nargs="+", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = 0
    for path in args.summaries:
        try:
            level, values = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        key = f"placed_wns_{level}"
        verdict = "PASS"
        if values["wns_ps"] < 0:
            verdict = "PENDING" if key in listed else "FAIL"
        print(f"{verdict} {level}: placed WNS {values['wns_ps']:+.1f} ps, TNS {values['tns_ps']:.1f} ps, {int(values['cells'])} cells")
        if verdict == "FAIL":
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
