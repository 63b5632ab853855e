#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_TAGS = ("R", "L", "SL")
OUTPUT_STAGE = re.compile(r"^(\s*)buf \((QN|Q), (int_fwire_IQN?)\);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--flop-delay", default="0.01")
    args = parser.parse_args()

    stdcell = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = [next(iter(sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))), None) for group in GROUPS]
    sources.append(stdcell / "empty.v")
    missing = [str(path) for path in sources if path is None or not path.exists()]
    if missing:
        print(f"FAIL cell models: missing {', '.join(missing)}")
        return 1

    # Register outputs get a small delay, because a flop clocked through a clock gate or buffer
    # sees its neighbour's new value within the same zero-delay edge and the shift skips a stage.
    text = "\n".join(path.read_text() for path in sources)
    text = OUTPUT_STAGE.sub(rf"\1buf #({args.flop_delay}) (\2, \3);", text)
    delayed = len(OUTPUT_STAGE.findall("\n".join(path.read_text() for path in sources)))

    # The platform models RVT only. The LVT and SLVT cells have the same functions.
    copies = [text] + [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text) for tag in VT_TAGS[1:]]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(copies))
    print(f"cell models: {len(sources)} files, {delayed} register outputs delayed, {len(VT_TAGS)} threshold flavours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
