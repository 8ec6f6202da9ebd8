"""utilization.py must reject a final database with a block of extra cells that takes it over its ceiling.

Usage: check_utilization_bad.py FLOORPLAN.odb FINAL.odb --out FOLDER [--report synth_stat.txt]
Writes a copy of the final database with enough buffers added at the core's origin to reach 85%, runs the
utilization report on it and passes only if the report fails on the final utilization.
"""

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    sys.exit(subprocess.call(["openroad", "-python", "-no_init", "-exit", *sys.argv]))

EXTRA_CELL = "sg13g2_buf_16"
TARGET = 0.85
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    bad = os.path.join(out, "crowded_final.odb")

    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.abspath(args.final))
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    used = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight()
        for inst in block.getInsts()
        if inst.getMaster().isBlock() or (not inst.getMaster().isFiller() and inst.isPlaced())
    )
    master = db.findMaster(EXTRA_CELL)
    extra = int((TARGET * core.dx() * core.dy() - used) / (master.getWidth() * master.getHeight())) + 1
    for index in range(max(extra, 0)):
        inst = odb.dbInst_create(block, master, f"utilization_test_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    odb.write_db(db, bad)
    print(f"INFO {extra} x {EXTRA_CELL} added in {bad}")

    command = [os.environ.get("PYTHON_EXE", "python3"), os.path.join(HERE, "..", "scripts", "utilization.py"),
               args.floorplan, bad]
    check = subprocess.run(command + (["--report", args.report] if args.report else []), capture_output=True, text=True)
    lines = [line for line in check.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print("\n".join(lines))
    caught = check.returncode != 0 and any(line.startswith("FAIL utilization final:") for line in lines)
    print(f"{'PASS' if caught else 'FAIL'}: utilization.py {'rejects' if caught else 'accepts'} the crowded database"
          f" (exit {check.returncode})")
    return 0 if caught else 1


sys.exit(main())
