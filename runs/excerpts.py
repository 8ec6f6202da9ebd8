"""Sign-off excerpts for a run record: the verdict lines, the worst slack of each kind in each mode and corner, the
electrical, IR drop, mutant, power and size items, and the clocks group's port skew, from a signoff run's
report.json. Usage: python3 runs/excerpts.py REPORT.json [TITLE]"""

import json
import sys

KINDS = ("setup/", "hold/", "recovery/", "removal/")
ITEMS = ("electrical slew/", "electrical capacitance/", "ir drop/", "mutants ", "power total", "size cells",
         "clocks port_skew/")


def main():
    report = json.load(open(sys.argv[1]))
    title = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    print(f"## sign-off verdicts, {title}")
    for name, check in report["checks"].items():
        print(f"{check['status'].upper():5} {name}  {len(check['items'])} items, {check.get('seconds', 0):.0f} s")
    print(f"verdict: {report['verdict']}")
    print()
    print(f"## worst paths and limits, {title}")
    for name, check in report["checks"].items():
        for item in check["items"]:
            key = f"{name} {item['name']}"
            if name == "slack" and item["name"].startswith(KINDS) and "typ_" not in item["name"]:
                print(f"slack {item['name']}: {item['text']}")
            elif key.startswith(ITEMS) and "typ_" not in item["name"]:
                print(f"{key}: {item['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
