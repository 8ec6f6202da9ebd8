"""Clock insertion and skew of Purcell-EDP in modes hr and lr at the slow, typical and fast corners.

Usage: clock_report.py DATABASE.odb --out FOLDER [--spef FILE | --spef CORNER=FILE ...]
Liberty files come from SLOW_LIB_FILES, TYP_LIB_FILES and FAST_LIB_FILES in the environment.
Writes FOLDER/clock_report.txt and exits with 1 if any figure is over its limit or any run is incomplete.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

INSERTION_LIMIT = 2.7
SKEW_LIMIT = 0.6
MODES = ["hr", "lr"]
CORNERS = {"slow": "SLOW_LIB_FILES", "typ": "TYP_LIB_FILES", "fast": "FAST_LIB_FILES"}
TREES = {"core": 7, "fab_clk": 2}
LEFT_OUT = {"scan_clock_observe"}
# Only the ADC-side mux enable chains and reset synchronizers run on the ADC clocks ahead of the mux
ADC_SIDE = re.compile(r"^u_clock_reset\.(u_(hr|lr)_enable_sync|u_adc_(hr|lr)_reset_sync)\.")
THREADS = 3
JOBS = 2
TIMEOUT = 3600

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_DIR = os.path.dirname(HERE)
TREE_LINE = re.compile(
    r"^tree (\S+) source (\S+) sinks (\d+) macros (\d+)(?: min (\S+) max (\S+) skew (\S+))?$"
)


def spef_by_corner(arguments):
    given = {}
    for argument in arguments or []:
        corner, _, path = argument.rpartition("=")
        for name in [corner] if corner else CORNERS:
            given[name] = os.path.abspath(path)
    return given


def run(database, mode, corner, libraries, spef, out):
    log = os.path.join(out, f"clock_{mode}_{corner}.log")
    environment = dict(
        os.environ,
        CLOCK_DB=database,
        CLOCK_MODE=mode,
        CLOCK_CORNER=corner,
        CLOCK_LIB_FILES=" ".join(libraries),
        CLOCK_OUT=out,
        CLOCK_SPEF=spef or "",
        FLOW_DIR=FLOW_DIR,
        PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"),
    )
    command = ["openroad", "-no_init", "-threads", str(THREADS), "-exit", os.path.join(HERE, "clock_report.tcl")]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return mode, corner, None, [f"openroad did not finish: {error}"], log
    return mode, corner, code, open(log).read().splitlines(), log


def judge(mode, corner, code, lines, log):
    """Table rows and problems of one run."""
    problems = []
    rows = []
    notes = []
    if code != 0:
        problems.append(f"{mode} {corner}: openroad exited with {code} ({log})")
    if not any(line == f"clock report complete: mode {mode} corner {corner}" for line in lines):
        problems.append(f"{mode} {corner}: run incomplete ({log})")
    for line in lines:
        if line.startswith("error:"):
            problems.append(f"{mode} {corner}: {line}")
        elif line.startswith(("parasitics:", "on neither tree:")):
            notes.append(f"{mode} {corner} {line}")
        elif line.startswith("off the trees: ") and not ADC_SIDE.match(line.split()[3]):
            problems.append(f"{mode} {corner}: register clock pin {line.split()[3]} on neither tree")
        elif line.startswith("left out: port "):
            port = line.split()[3].rstrip(",")
            notes.append(f"{mode} {corner} {line}")
            if port not in LEFT_OUT:
                problems.append(f"{mode} {corner}: tree reaches port {port}")
    found = {}
    for line in lines:
        match = TREE_LINE.match(line)
        if match:
            found[match.group(1)] = match.groups()
    for tree, macros_expected in TREES.items():
        if tree not in found:
            problems.append(f"{mode} {corner}: no figures for tree {tree}")
            continue
        _, source, sinks, macros, low, high, skew = found[tree]
        if low is None:
            rows.append([mode, corner, tree, source, sinks, "-", "-", "-", "", "FAIL"])
            problems.append(f"{mode} {corner}: tree {tree} has no sinks")
            continue
        low, high, skew = float(low), float(high), float(skew)
        failed = []
        if high > INSERTION_LIMIT:
            failed.append(f"insertion {high:.3f} ns over {INSERTION_LIMIT} ns")
        if skew > SKEW_LIMIT:
            failed.append(f"skew {skew:.3f} ns over {SKEW_LIMIT} ns")
        if int(macros) != macros_expected:
            failed.append(f"{macros} macros on the tree, {macros_expected} expected")
        problems.extend(f"{mode} {corner}: tree {tree} {item}" for item in failed)
        rows.append([mode, corner, tree, source, sinks, f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}",
                     f"{INSERTION_LIMIT} / {SKEW_LIMIT}", "FAIL" if failed else "PASS"])
    return rows, problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", action="append", help="FILE for every corner, or CORNER=FILE")
    args = parser.parse_args()
    database = os.path.abspath(args.database)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    spefs = spef_by_corner(args.spef)

    problems = []
    if not os.path.isfile(database):
        problems.append(f"no database {database}")
    libraries = {}
    for corner, variable in CORNERS.items():
        libraries[corner] = os.environ.get(variable, "").split()
        missing = [path for path in libraries[corner] if not os.path.isfile(path)]
        if not libraries[corner] or missing:
            problems.append(f"{corner}: Liberty files from {variable} missing {missing or '(empty)'}")
    for corner, path in spefs.items():
        if corner not in CORNERS or not os.path.isfile(path):
            problems.append(f"SPEF {corner}={path} not found")

    rows = []
    notes = []
    if not problems:
        # One corner per session: with several loaded, a generated clock's latency mixes corners.
        with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
            runs = [pool.submit(run, database, mode, corner, libraries[corner], spefs.get(corner), out)
                    for mode in MODES for corner in CORNERS]
            for result in [job.result() for job in runs]:
                run_rows, run_problems, run_notes = judge(*result)
                rows += run_rows
                problems += run_problems
                notes += run_notes

    header = ["mode", "corner", "tree", "from", "sinks", "min ns", "max insertion ns", "skew ns", "limits ns",
              "verdict"]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [f"Clock insertion and skew of {database}", ""]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in [header] + rows]
    lines += ["", "Arrivals are the late arrivals of the rising clock edge at each sink, from the clock's pin."]
    lines += ["scan_clock_observe is left out: the port forwards the core clock and is no sink of it."]
    lines += [""] + notes + [""] + [f"FAIL {problem}" for problem in problems]
    lines.append(f"{'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(out, "clock_report.txt"), "w") as output:
        output.write(report)
    print(report, end="")
    return 1 if problems else 0


sys.exit(main())
