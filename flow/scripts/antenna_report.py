"""Verdict of the strict antenna check (flow/antenna.mk) from its KLayout report database.

The strict copy of the kit's antenna deck counts a diode only from the metal that joins it and judges every gate
against the ratio without a protection diode (rule Ant.b, 200). A gate whose cumulative metal ratio lies above 200
and at most 220 stands and is listed; above 220 it fails. An item of any other rule fails. The report must hold
every rule category of the deck, which shows that the deck ran to its end; a missing or unreadable report, a missing
category or an item whose ratio cannot be read fails the check.

Usage: antenna_report.py REPORT.lyrdb [--stand 220]
Exit status 0 when the check passes, 1 when it fails.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
# The deck's name for the cumulative ratio up to each metal
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LIMIT = 200.0
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    arguments = parser.parse_args()
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    names = {element.text.strip("'") for element in root.findall("./categories/category/name")}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"the report lacks rule categories {', '.join(missing)}: the deck did not run to its end")

    gates = {}
    others = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        texts = [value.text or "" for value in item.findall("./values/value")]
        polygons = [text for text in texts if text.startswith("polygon: ")]
        if category not in CATEGORIES or len(polygons) != 1:
            fail(f"unreadable item in category '{category}' of cell {cell}")
        shape = polygons[0][len("polygon: "):]
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            others.append((category, cell, shape))
            continue
        ratios = {}
        for text in texts:
            found = VALUE.match(text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        metal = match.group(1)
        if RATIO_NAMES[metal] not in ratios:
            fail(f"item in {category} at {cell} {shape} has no {RATIO_NAMES[metal]}")
        gates.setdefault((cell, shape), []).append((METALS.index(metal), ratios[RATIO_NAMES[metal]]))

    # Each gate: its highest cumulative ratio, and the first metal at which it is over
    gates = {key: (max(ratio for _, ratio in entries), METALS[min(index for index, _ in entries)])
             for key, entries in gates.items()}
    over = {key: entry for key, entry in gates.items() if entry[0] > arguments.stand}
    stand = {key: entry for key, entry in gates.items() if entry[0] <= arguments.stand}
    print(f"antenna: {len(CATEGORIES)} rule categories in the report, {len(gates)} gates above {LIMIT:g} "
          f"(Ant.b), {len(over)} of them above {arguments.stand:g}, {len(others)} items of other rules")
    for label, entries in (("over", over), ("stands", stand)):
        for (cell, shape), (ratio, first) in sorted(entries.items(), key=lambda entry: -entry[1][0]):
            print(f"antenna: {label} {ratio:.1f} against {LIMIT:g}, over from {first}, cell {cell}, gate {shape}")
    for category, cell, shape in others:
        print(f"antenna: {category} cell {cell} {shape}")
    if over or others:
        fail(f"{len(over)} gates above {arguments.stand:g} and {len(others)} items of other rules")
    print("antenna: PASS")


if __name__ == "__main__":
    main()
