#!/usr/bin/env python3
"""Compare the reset propagation that reset_timing.tcl measured at the slow corner (with the SDC's derates) with the
testbench's reset assertion limits, RESET_<PORT>_NS in the bench. Fails when a limit is missing, a port has no
measurement, or a measured time exceeds its limit.

    reset_limits.py TSV BENCH"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: reset_limits.py TSV BENCH")
        return 2
    tsv, bench = sys.argv[1:]
    measured = {}
    with open(tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["port", "pin", "corner", "derated_ns"]:
            print(f"reset_limits: unexpected header in {tsv}: {header}")
            return 1
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                print(f"reset_limits: cannot read the line '{line.rstrip()}'")
                return 1
            if fields[2] == "slow":
                measured[fields[0]] = float(fields[3])
    text = open(bench).read()
    limits = {name.lower(): float(value)
              for name, value in re.findall(r"localparam real RESET_([A-Z_]+)_NS = ([0-9.]+);", text)}
    ports = {"gain_step": "afe_gain_step", "rec_valid": "rec_valid", "rec_data": "rec_data", "rec_last": "rec_last",
             "reg_ack": "reg_ack", "reg_rdata": "reg_rdata"}
    status = 0
    for key, port in ports.items():
        if key not in limits:
            print(f"FAIL  {port}: the bench has no reset assertion limit")
            status = 1
        elif port not in measured:
            print(f"FAIL  {port}: no slow-corner measurement in {tsv}")
            status = 1
        elif measured[port] > limits[key]:
            print(f"FAIL  {port}: reset reaches it after {measured[port]:.3f} ns, over the bench's {limits[key]:.1f} ns")
            status = 1
        else:
            print(f"PASS  {port}: {measured[port]:.3f} ns at the slow corner, limit {limits[key]:.1f} ns")
    return status


if __name__ == "__main__":
    sys.exit(main())
