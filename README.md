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

![Routed layout, route-1](runs/layout.png)

**Status: not signed off.** One layout of the full design (route-1) has been
taken through routing and GDS and through `signoff run` in every mode and
group; its misses stand in `signoff/pending`, and the fixes that they called
for are committed but have not yet been through a second routed run (see Open
items).

## Results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 38,532 at synthesis (8 taps) | `signoff` size check, route-1 |
| Cells placed, all | 62,000 ceiling | 44,714 placed, 48,032 after the tree and repair | runs/global_route.rst, grt-3 |
| Throughput, HR | 560 MS/s | 560.004 MS/s | bench `hr_workload` under `signoff --only bench` |
| Throughput, LR | 400 MS/s | 400.0 MS/s | bench `lr_workload` |
| Gain-step latency | 8 core cycles | 2 cycles | bench `gain_step` |
| Shortest core clock phase over 100 switches | 3.571 ns | 3.571 ns at `scan_clock_observe` (RTL) | bench `mode_switch` |
| Core tree insertion, slow corner, hr and lr | 2.7 ns | 2.64 ns (placement parasitics) | runs/clock_tree.rst, cts-2 |
| Core tree skew | 0.6 ns | 0.28 ns (placement parasitics) | runs/clock_tree.rst, cts-2 |
| fab_clk insertion and skew | 2.7 ns, 0.6 ns | 2.07 ns, 0.28 ns (placement parasitics) | runs/clock_tree.rst, cts-2 |
| Core tree insertion and skew, routed, slow corner | 2.7 ns, 0.6 ns | 2.37 ns, 0.36 ns | `make clock-report` on route-1 with the flow's SPEF |
| fab_clk insertion and skew, routed, slow corner | 2.7 ns, 0.6 ns | 2.72 ns, 0.98 ns (miss) | `make clock-report` on route-1 with the flow's SPEF |
| Utilization final | about 70% (ceiling 80%) | 66.15% | `make utilization` on route-1 |
| Scan shift through every chain, final netlist | every chain shifts | pass, chains of 657 to 662 flops | `tests/scan` on route-1's netlist |
| Setup and hold after the tree, hr, lr, shift, slow and fast | no miss | none (placement parasitics, worst hold slack 0.08 ns) | runs/clock_tree.rst, repair passes |
| Global routing overflow | 0 | 0 after 40 iterations | runs/global_route.rst, grt-3 |
| Utilization at floorplan | 56% | 56.01% | `make utilization` |
| Routed layout (route-1): router and DRC violations | 0, 0 | 0, 0 | runs/routing.rst, route-1 |
| Routed layout (route-1): setup, slow corner, hr | no miss | -4.375 ns (slew on detoured FIFO nets) | runs/routing.rst, route-1 |
| Routed layout (route-1): hold, fast corner | no miss | -0.391 ns, 72 endpoints | runs/routing.rst, route-1 |
| Routed layout (route-1): utilization, cells | about 70% | 66.1%, 48,169 placed cells | runs/routing.rst, route-1 |
| Equivalence, crossings, antennas, grid, DRC, coverage | pass | pass | runs/routing.rst, route-1 |
| RTL coverage (lines, branches) | 90%, 90% | 99.84%, 99.44% (100% with one exclusion) | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 25 or 26 of 30 on identical sources, 17 of 20 | `signoff --only mutants`, see Open items |

Bench figures are from `signoff run --only lock,design,bench`. The
gate-level runs, power and IR drop of route-1 failed on `scan_out` (see Open
items), so the mode-switch clock phase has been measured on the RTL only.

## RTL freeze

The RTL is frozen at commit 4920af2 (the last change to `rtl/`), with
TAPS = 8 and 38,532 logic cells (48,697 cells at synthesis, 48,169 placed and
routed in route-1). A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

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
lock,design,bench,mutants`, runs the flow through placement with `signoff run
--early` on the placed database and the floorplan check, builds the clock tree
with its repair passes and runs the clock insertion and skew report, the
utilization report and the scan shift simulation of all eight chains, each
with its test on a spoiled input, and the four-state simulation.
It ends with a line `checks: N passed, N failed`.

The whole layout is `make layout` (clock tree, repair passes, routing, fill
and GDS), and `make signoff` runs every sign-off group.

## Open items

Items that `signoff` judged and missed in route-1 stand in `signoff/pending`,
one row each, with the figure.

- Fixed in the scripts, not yet through a routed run: the VDD/VSS short of
  the Metal5 straps (routing and LVS), `scan_out` toggling with `scan_mode`
  low (gate-level runs, power and IR drop), the slew and capacitance misses on
  the record FIFO's detoured nets (repair_design on global-route parasitics),
  and the scan ports' budgets in hr and lr (the SDC now budgets them from the
  core clock's mean arrival; the early run passes sdc).
- Not fixed: hold misses after routing on `fab_clk` scan data paths (-0.39 ns
  at the fast corner), the `fab_clk` tree (0.98 ns of skew and 2.72 ns of
  insertion at the slow corner, port-register skew 0.66 ns against 0.5), one clock pin slew at typical (189 ps against 150), and recovery on
  the FIFO's reset; a post-route repair stage is still to be written.
- The second routed run (route-2, the current scripts) ended global routing
  with an overflow of 54 after 40 congestion iterations, and the flow's
  incremental route stopped on it; 40 iterations had cleared route-1, and the
  next run has 100.
- `mutants:all` is a `tool:` row: identical sources give 25 or 26 of 30,
  because the equivalence proof of one mutant (the matched filter's
  `stage_number` without a reset) stops at eight timeframes in some runs. The
  argument that it is equivalent at the ports is in the row; no own check
  stands in for the proof yet.
- The routed clock figures use the one SPEF that the flow writes for every
  corner; sign-off's own extraction per corner has not been fed to the script.
- `record`: no `runs/signoff.csv` row yet.
- The four surviving mutants of the last session (a peak-index bit, the CFAR's
  `c_index` reset, the LR reset synchronizer's bypass, a RAM read enable) and
  two in control logic remain explained as unreachable from the ports.
