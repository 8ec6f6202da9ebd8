"""check_placed.py must reject a placed database in which one macro is flipped.

Usage: check_placed_flipped.py PLACED.odb
Writes a copy with raw buffer A flipped in place from R0 to MX under build/flow/tests, runs the check on it and passes
only if the check exits with an error and names that macro's orientation.
"""

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    sys.exit(subprocess.call(["openroad", "-python", "-no_init", "-exit", *sys.argv]))

MACRO = "u_shot_buffers.u_raw_a.u_macro"
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    placed = os.path.abspath(sys.argv[1])
    output = os.path.join(HERE, "..", "..", "build", "flow", "tests")
    os.makedirs(output, exist_ok=True)
    flipped = os.path.join(output, "flipped_macro.odb")

    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    macro = block.findInst(MACRO)
    if macro is None:
        print(f"FAIL: {MACRO} not in {placed}")
        return 1
    box = macro.getBBox()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("MX")
    flipped_box = macro.getBBox()
    x, y = macro.getLocation()
    macro.setLocation(x + box.xMin() - flipped_box.xMin(), y + box.yMin() - flipped_box.yMin())
    macro.setPlacementStatus("FIRM")
    odb.write_db(db, flipped)

    # The check reads the synthesis report beside the original database
    report = os.path.join(os.path.dirname(placed).replace("/results/", "/reports/"), "synth_stat.txt")
    check = subprocess.run(
        ["openroad", "-python", "-no_init", "-exit", os.path.join(HERE, "..", "scripts", "check_placed.py"),
         flipped, "--report", report],
        capture_output=True, text=True,
    )
    lines = [line for line in check.stdout.splitlines() if line.startswith(("PASS", "FAIL", "INFO"))]
    print("\n".join(lines))
    caught = check.returncode != 0 and any(
        line.startswith("FAIL macro u_shot_buffers/u_raw_a/u_macro") and "orientation MX" in line for line in lines
    )
    print(f"{'PASS' if caught else 'FAIL'}: check_placed.py {'rejects' if caught else 'accepts'} the flipped macro"
          f" (exit {check.returncode})")
    return 0 if caught else 1


sys.exit(main())
