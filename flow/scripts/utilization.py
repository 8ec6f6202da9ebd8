"""Utilization of Purcell-EDP at the floorplan and on the final database.

Usage: utilization.py FLOORPLAN.odb FINAL.odb [--report synth_stat.txt]
Exits with 1 if a database cannot be read or the final utilization is over its ceiling.
"""

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # Plain Python: run again inside OpenROAD, which has the odb module
    sys.exit(subprocess.call(["openroad", "-python", "-no_init", "-exit", *sys.argv]))

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_rules as rules  # noqa: E402

# Routability ceiling of the final layout: above 80% the router has too few free tracks over the logic.
FINAL_CEILING = 0.80


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"no design in {path}")
    return db, chip.getBlock()


def areas(block):
    """Core area and the areas of macros and of placed standard cells other than fill, in um2."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    if core_area <= 0:
        raise ValueError("empty core area")
    macro_area = cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macro_area += area
        elif not master.isFiller() and inst.isPlaced():
            cell_area += area
    return core_area, macro_area, cell_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("final")
    parser.add_argument("--report", help="Yosys statistics of the synthesized netlist")
    args = parser.parse_args()
    report = args.report or os.path.join(
        os.path.dirname(args.floorplan).replace("/results/", "/reports/"), "synth_stat.txt"
    )
    failures = 0

    # Floorplan: synthesized cells and macros over the core, as the floorplan was sized
    try:
        db, block = read(args.floorplan)
        core_area, macro_area, _ = areas(block)
        cell_area = rules.synthesized_cell_area(report, db)
        utilization = (cell_area + macro_area) / core_area
        print(f"PASS utilization at floorplan: {utilization:.2%} ((cells {cell_area:.0f} + macros {macro_area:.0f})"
              f" / core {core_area:.0f} um2), planned {rules.UTILIZATION:.0%}")
    except (OSError, ValueError, AttributeError) as error:
        failures += 1
        print(f"FAIL utilization at floorplan: {args.floorplan}: {error}")

    # Final: every placed cell but fill, with the macros
    try:
        _, block = read(args.final)
        core_area, macro_area, cell_area = areas(block)
        utilization = (cell_area + macro_area) / core_area
        ok = utilization <= FINAL_CEILING
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} utilization final: {utilization:.2%} ((cells {cell_area:.0f}"
              f" + macros {macro_area:.0f}) / core {core_area:.0f} um2), ceiling {FINAL_CEILING:.0%}")
    except (OSError, ValueError, AttributeError) as error:
        failures += 1
        print(f"FAIL utilization final: {args.final}: {error}")

    print(f"{'FAIL' if failures else 'PASS'}: {failures} items failed")
    return 1 if failures else 0


sys.exit(main())
