# Purcell-EDP

Purcell-EDP is the waveform echo detector of an automotive APD lidar receiver
SoC.
It takes one AFE word per core cycle (four 10-bit samples), filters it against
the pixel's template, finds returns with a one-sided CFAR, and after each shot
sends up to eight 64-bit detection records, with optional 32-sample raw
windows, to the SoC fabric.
It is one flat block in IHP SG13G2 with seven SRAM macros, clocked at 140 MHz
in HR mode and 100 MHz in LR mode, with a 75 MHz fabric side and eight scan
chains.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

![Placed layout](runs/placed_hr.png)

**Status: not signed off.** The layout has been taken through placement,
scan stitching and the early sign-off only. The clock tree, routing, GDS and
the whole `signoff run` are open (see Open items).

## Results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 38,977 at synthesis, 38,422 placed (8 taps) | runs/first_synthesis.rst, runs/placement_hr.rst |
| Cells placed, all | 62,000 ceiling | 45,065 | runs/placement_hr.rst |
| Throughput, HR | 560 MS/s | 560.004 MS/s | bench `hr_workload` under `signoff --only bench` |
| Throughput, LR | 400 MS/s | 400.0 MS/s | bench `lr_workload` |
| Gain-step latency | 8 core cycles | 2 cycles | bench `gain_step` |
| Shortest core clock phase over 100 switches | 3.571 ns | 3.571 ns at `scan_clock_observe` (RTL) | bench `mode_switch` |
| Setup, slow corner, hr, placed | WNS >= -0.36 ns (5%) | -0.04 ns | runs/placement_hr.rst, place-2 |
| Utilization at floorplan | 56% | 56.01% | runs/placement_hr.rst, place-2 |
| RTL coverage (lines, branches) | 90%, 90% | 99.4%, 98.3% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff --only mutants` |

Bench figures are from `signoff run --only lock,design,bench` on the commit
that set TAPS to 8 and later commits; the gate-level runs, insertion, skew,
hold and IR drop have not been run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edp_pkg.sv` holds the shared sizes |
| `tb/` | the top-level testbench that `signoff` runs |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator, its cases (`tests/cases/`), model tests, unit benches, the CI script |
| `flow/` | OpenROAD-flow-scripts configuration, SDC per mode, floorplan, grid and scan scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP
SG13G2 kit at `$PDK_ROOT`.

## Test command

```
make ci
```

This runs the model tests, checks that the committed cases equal a fresh run
of the generator, runs the unit benches, runs `signoff run --only
lock,design,bench,mutants`, runs the flow through global placement with
`signoff run --early` on the placed database, and runs the floorplan check.
It ends with a line `checks: N passed, N failed`.

## Open items

Items that `signoff` judges and misses will stand in `signoff/pending` with their figures; the checks run so far (lock, design, bench, coverage, mutants, and the early run) pass, so the file is empty and absent.

- Four mutants survive over all modules and two in control logic; each is
  explained as unreachable from the ports in the commit that added the last
  tests, and none is answered by a change of the design.
- No clock tree, hold repair, routing, GDS, parasitics, power or IR drop yet,
  so the full `signoff run` has not been made.
- The own scripts for clock insertion and skew, and the scan shift
  simulation through every chain, are not written yet.
- The return tracker's in-cycle chain and the list write path depend on
  repair at placement (runs/placement_hr.rst, place-1); with the current RTL
  the placed design meets the target without it.
- The scan-mode paths have had no hold repair: the flow closes mode hr.
