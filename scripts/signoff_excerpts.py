#!/usr/bin/env python3
"""Print the run-record excerpt of sign-off reports: the main items, any failing check and the verdict.

Usage: signoff_excerpts.py TITLE_SUFFIX REPORT_DIR...  (each REPORT_DIR holds a report.json)
"""
import json
import sys
from pathlib import Path

MAIN_ITEMS = {
    "slack": ["setup/func/SS", "hold/func/FF"],
    "ir": ["drop/VDD", "drop/VSS"],
    "electrical": ["slew/func/SS"],
}
ALL_ITEMS = ("frozen", "goals")


def excerpt(folder, suffix):
    path = Path(folder) / "report.json"
    report = json.loads(path.read_text())
    checks = report["checks"]
    name = report["name"]
    lines = []
    for check, wanted in MAIN_ITEMS.items():
        if check not in checks:
            raise SystemExit(f"{path}: no {check} check")
        items = {item["name"]: item for item in checks[check]["items"]}
        for item_name in wanted:
            if item_name not in items:
                raise SystemExit(f"{path}: no {check} item {item_name}")
            lines.append(f"{check} {item_name}: {items[item_name]['text']}")
    for check in ALL_ITEMS:
        for item in checks.get(check, {}).get("items", []):
            lines.append(f"{check} {item['name']}: {item['text']}")
    for check, result in checks.items():
        if result["status"] == "fail":
            lines.append(f"FAIL {check}")
            for item in result["items"]:
                if item["status"] == "fail":
                    lines.append(f"   {item['name']}: {item['text']}")
    figures = " ".join(f"{key}={value}" for key, value in report["figures"].items())
    lines.append(f"figures: {figures}"[:200])
    passed = [c for c, r in checks.items() if r["status"] == "pass"]
    failed = [c for c, r in checks.items() if r["status"] == "fail"]
    other = [c for c, r in checks.items() if r["status"] not in ("pass", "fail")]
    verdict = f"SIGNOFF {report['verdict'].upper()} {name}: {len(passed)} passed"
    if failed:
        verdict += f", {len(failed)} failed ({', '.join(failed)})"
    if other:
        verdict += f"; not applicable: {', '.join(other)}"
    lines.append(verdict)
    title = f"{name} ({suffix})"
    body = "\n".join("   " + line for line in lines)
    return f"{title}\n{'-' * len(title)}\n\n.. code-block:: text\n\n{body}\n"


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    print("\n".join(excerpt(folder, sys.argv[1]) for folder in sys.argv[2:]))


if __name__ == "__main__":
    main()
