"""clock_report.py must reject a database in which one core flop is clocked late.

Usage: check_clock_report_bad.py CTS.odb --out FOLDER
Writes a copy with five delay cells between one leaf buffer of the core tree and one of its flops, runs the clock
report on it and passes only if the report fails on the core tree's skew with that flop as the latest sink.
"""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    sys.exit(subprocess.call(["openroad", "-python", "-no_init", "-exit", *sys.argv]))

DELAY_CELL = "sg13g2_dlygate4sd3_1"
CHAIN = 5
HERE = os.path.dirname(os.path.abspath(__file__))


def delay_one_flop(block, db):
    """Puts the delay chain ahead of the first flop on a core leaf net and returns the flop's clock pin."""
    master = db.findMaster(DELAY_CELL)
    for leaf in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not re.match(r"clkbuf_leaf_\d+_core_clk", leaf.getName()):
            continue
        net = leaf.findITerm("X").getNet()
        flops = [iterm for iterm in net.getITerms()
                 if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("sg13g2_sdf")]
        if not flops:
            continue
        sink = flops[0]
        flop = sink.getInst()
        x, y = flop.getLocation()
        sink.disconnect()
        driven = net
        for stage in range(CHAIN):
            cell = odb.dbInst_create(block, master, f"clock_test_delay_{stage}")
            cell.setLocation(x, y)
            cell.setPlacementStatus("PLACED")
            cell.findITerm("A").connect(driven)
            driven = odb.dbNet_create(block, f"clock_test_delay_net_{stage}")
            cell.findITerm("X").connect(driven)
        sink.connect(driven)
        return f"{flop.getName()}/CLK".replace("\\", "")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    bad = os.path.join(out, "late_flop.odb")

    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.abspath(args.database))
    block = db.getChip().getBlock()
    delayed = delay_one_flop(block, db)
    if delayed is None:
        print(f"FAIL: no core leaf buffer with a scan flop in {args.database}")
        return 1
    odb.write_db(db, bad)
    print(f"INFO {CHAIN} x {DELAY_CELL} ahead of {delayed} in {bad}")

    for name in os.listdir(out):
        if name.startswith("clock_") and name.endswith(".log"):
            os.remove(os.path.join(out, name))
    check = subprocess.run(
        [os.environ.get("PYTHON_EXE", "python3"), os.path.join(HERE, "..", "scripts", "clock_report.py"), bad, "--out", out],
        capture_output=True, text=True,
    )
    print(check.stdout, end="")
    logs = [open(os.path.join(out, name)).read() for name in os.listdir(out)
            if name.startswith("clock_") and name.endswith(".log")]
    runs = sum(len(re.findall(r"^clock report complete", log, re.M)) for log in logs)
    latest = {pin for log in logs for pin in re.findall(r"^latest core: (\S+)$", log, re.M)}
    skew_failures = re.findall(r"^FAIL \S+ \S+: tree core skew", check.stdout, re.M)
    caught = check.returncode != 0 and runs == 6 and len(skew_failures) == 6 and latest == {delayed}
    print(f"{'PASS' if caught else 'FAIL'}: clock_report.py {'rejects' if caught else 'accepts'} the late flop"
          f" (exit {check.returncode}, {len(skew_failures)} of 6 runs fail on core skew,"
          f" latest core sink {', '.join(sorted(latest)) or 'none'})")
    return 0 if caught else 1


sys.exit(main())
