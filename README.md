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
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
what the SoC team needs to integrate it in `doc/integration.rst`.

![Routed layout, route-5](runs/layout.png)

**Status: not signed off.** The block is signed off by the installed
`signoff` command, and only `SIGNOFF PASS` counts. Release 1.0 is route-5,
built by `make signoff` from a clean checkout of commit 6f58217 (run rel-3).
Its sign-off run passes every group except slack, electrical and record,
which stand in `signoff/pending` with their figures, and rebuilt, which
compared route-4's timing models with the new ones; the models in `views/`
were then replaced by route-5's (commit 84db284), and `signoff run --only
rebuilt` on route-5 passes 7 of 7. Two own checks miss as well (clock
insertion and skew, timed mode switch), listed in `signoff/pending`.

## Release 1.0

| Item | Value |
|---|---|
| Scripts and RTL | commit 6f58217 |
| Run | rel-3, `make signoff` in a clean clone with an empty HOME, 8 threads, about 3.5 hours |
| Views | `views/`, from rel-3 (commit 84db284) |
| Verdict | SIGNOFF FAIL: slack, electrical and record open, rebuilt failed on the old models |
| Own checks | 9 of 11 pass; clock report and timed mode switch miss |

route-4 (see `runs/closure.rst`) had better setup (-0.495 ns), met hold and
met the clock limits, but its first repair round ran with an older script, so
no committed script rebuilds it; the release is the layout that the committed
scripts build.

## Results

Figures are from route-5 (release run rel-3) unless the run column says
otherwise. The run records are in `runs/`, the closure of route-1's misses
in `runs/closure.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 (estimate) | 38,743 (49,029 at synthesis with buffers, 8 taps) | `signoff` size check |
| Cells placed and routed, all | 62,000 ceiling | 49,321 | route-5 |
| Die area, aspect | 2,071,000 um2, 1.485 to 1.515 | 2,070,201 um2 (1,755.36 x 1,179.36 um), 1.488 | `signoff` goals |
| Utilization at floorplan, final | 56%, about 70% (ceiling 80%) | 56.50%, 67.16% | `make utilization` |
| Throughput, HR and LR | 560 MS/s, 400 MS/s | 560 MS/s, 400 MS/s | `signoff` goals |
| Gain-step latency | 8 core cycles | 2 cycles | `signoff` goals |
| Core clock phase over 100 switches (RTL) | 3.571 ns | 3.571 ns at `scan_clock_observe` | bench `mode_switch` |
| Core clock phase over 100 switches, routed netlist with SDF | 3.571 ns | low phase 3.539 ns (slow), 3.545 ns (fast) at `scan_clock_observe` (miss); high 3.603, 3.597 ns | `make mode-switch-timed` |
| Core tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 2.772 ns (hr), 0.658 ns (miss); route-4 2.518, 0.377 ns | `make clock-report`, sign-off's extraction |
| fab_clk tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 1.205 ns, 0.122 ns | `make clock-report` |
| Global routing overflow | 0, without `-allow_congestion` | 0 | route-5 |
| Router violations, DRC | 0 | 0 | `signoff` routing, drc |
| Setup, slow corner | no miss | -0.753 ns in hr (20 endpoints) and lr (5) (miss); route-4 -0.495 ns | `signoff` slack |
| Hold, every mode and corner | no miss | -0.134 ns at fast (11 endpoints) (miss); route-4 met | `signoff` slack |
| Slew and capacitance | no miss | 16 slew and 25 capacitance pins over at the slow corner (miss); route-4 24 and 43 | `signoff` electrical |
| Power, HR workload | (reported) | 75.4 mW | `signoff` power |
| Static IR drop per rail | 3% | 0.23% (2.76 mV) | `signoff` ir |
| Template read paths (review R7), slow corner, hr | no miss | +0.267 ns worst of 96 | STA on route-3 with sign-off's SPEF |
| LVS, antennas, grid, gate-level runs, clocks, crossings, equivalence, macros | pass | pass | `signoff` |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% (one exclusion) | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff` mutants (also mut-1 to mut-4) |
| Scan shift through every chain, final netlist | every chain shifts | pass | `make scan-test` |
| Hand-off timing models against the block's STA | 20 ps or 1% | pass | `make handoff-check` |

## RTL freeze

The RTL was frozen at commit 4920af2 with TAPS = 8. One change has come
since, for a reason from a report: route-1's slew, capacitance and setup
misses on the record FIFO's write nets, so the FIFO's write port is now
registered at the channel mouth and again beside each macro (38,743 logic
cells). The outline stays the one derived at the freeze.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edp_pkg.sv` holds the shared sizes |
| `tb/` | the top-level testbench that `signoff` runs |
| `model/` | the bit-exact Python reference model |
| `tests/` | the case generator and its cases, model tests, unit benches, equivalence proofs, scan, four-state and timed mode-switch tests, the CI script |
| `flow/` | OpenROAD-flow-scripts configuration, SDC per mode, floorplan, grid, placement, scan, repair and hand-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending rows |
| `views/` | the committed abstract (LEF) and timing models (Liberty), which `signoff` compares with a fresh `make handoff` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang and ABC),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the IHP SG13G2
kit at `$PDK_ROOT`.

## Test command

```
make ci
```

This runs the model tests, checks that the committed cases equal a fresh run
of the generator, runs the unit benches, runs `signoff run --only
lock,design,bench,mutants,coverage`, the equivalence proofs of the mutants
that no bench run can catch (`tests/equiv`), the flow through placement with
`signoff run --early` on the placed database and the floorplan check, the
utilization report and the scan shift simulation of all eight chains on the
placed netlist, each with its test on a spoiled input, and the four-state
simulation.
It ends with a line `checks: N passed, N failed`; in a clean clone with an
empty HOME it passed 17 of 17 in 22.5 minutes on 8 cores (commit 9b89deb),
and the CI run of commit b6cc9fb passed in 1,216 seconds.

`make signoff` rebuilds everything from committed files: the layout (clock
tree, repair passes, routing, repair on the routed database, fill and GDS),
sign-off's extraction, the hand-off views (`make handoff`), the whole
`signoff run` and, beside it, the project's own checks (`make own-checks`: clock
insertion and skew with sign-off's extraction, utilization, scan shift on the
final netlist, the hand-off model check, the timed mode-switch test, the
four-state test and the floorplan check), each with its test on a spoiled
input.
It took about 3.5 hours on 8 cores for rel-3.

## Open items

Items that `signoff` judged and missed stand in `signoff/pending`, one row
each, with the figure.

- Setup and hold after routing, route-5: setup -0.753 ns at the slow corner
  (`rec_ready` to the record FIFO), hold -0.134 ns at the fast corner (the
  template macro's address). The routed repair meets every pass on its own
  extraction (round 2: +0.15, +0.19, +0.32 ns setup, +0.07 ns hold), but each
  round routes every signal net again, because the detailed router stops on
  its own wires (DRT-1010, non-orthogonal patches at macro pins), and the
  routing moves slack by up to 1.5 ns on nets that the passes buffered.
- Slew and capacitance at the slow corner: 16 and 25 pins, worst 2.95 ns and
  455.8 fF, and the template and FIFO macros' clock pin slew at the typical
  and fast corners. The eight `scan_out` ports still have no port buffer:
  global placement's `remove_buffers` takes out the buffers that the stitch
  adds (making them dont_touch in the stitch is the fix, not yet in the scripts since no flow run has tried it).
- Core clock tree at the slow corner: 2.772 ns of insertion and 0.658 ns of
  skew (limits 2.7 and 0.6), latest sink a record FIFO pin flop.
- The timed mode-switch test: no switch cuts a phase and all 3,150 beats
  arrive at both corners, but the clock path's fall delays exceed its rise
  delays, so every low phase, settled or at a switch, is short of 3.571 ns
  (3.539 ns slow, 3.545 ns fast at `scan_clock_observe`). The target,
  phrased for ADC clocks of exactly 50%, does not allow for this distortion.
- With a random start state (`+verilator+rand+reset+2`, seed 4), the bench's
  reset runs fail on unchanged RTL: a reset synchronizer output that starts
  at 0 never sees a falling edge, so the core registers behind it keep their
  random values. No random-start run is in the bench.
- `record`: no `runs/signoff.csv` row until a run passes.
