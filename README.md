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

**Status: not signed off.** The layout has been taken through placement
only; routing, GDS and the full `signoff run` are open (see Open items).

## Results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 38,977 at 8 taps | runs/first_synthesis.rst |
| Throughput, HR | 560 MS/s | pending | bench `hr_workload` |
| Throughput, LR | 400 MS/s | pending | bench `lr_workload` |
| Gain-step latency | 8 core cycles | pending | bench `gain_step` |
| Shortest core clock phase over 100 switches | 3.571 ns | 3.5714 ns (clock unit bench, 24 seeds) | tests/unit/clock_reset |
| Setup at slow corner, hr, placed | WNS >= -0.36 ns | pending | runs/ |

## Layout

The placement picture is in `runs/` once the placed run is recorded.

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

Listed in `signoff/pending` with their figures, and below.
