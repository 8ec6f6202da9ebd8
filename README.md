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

![Routed layout, route-8](runs/layout.png)

**Status: SIGNOFF PASS; the timed mode-switch test still misses.** The
block is signed off by the installed `signoff` command, and only
`SIGNOFF PASS` counts. Release 1.2 is route-8 (run rel-7). Its routed
database passed a whole `signoff run` with `SIGNOFF PASS` in hr, lr and
shift: 31 groups passed, and frozen, levels and faults had nothing to judge.
The statement of work also accepts the block only with a clean mode-switch
test, and the project's timed run of it on the routed netlist misses: every
low phase of the core clock, with or without a switch, is short of 3.571 ns,
by 3 to 16 ps at `scan_clock_observe` and 30 to 59 ps at the core scan mux
output, which is the clock path's rise/fall difference. The miss is listed in
`signoff/pending` and under Open items.

## Release 1.2

| Item | Value |
|---|---|
| Layout | commit 9282d8e: `make signoff` in a clean clone with an empty HOME, 8 threads (run rel-7), every stage from synthesis on. Its routed database equals, bit for bit, that of trial eco-cap-1 (route-7's database with the same capacitance ECO) |
| Sign-off inputs | commit 32ce22a: before the sign-off steps read them, the checkout was moved to this commit, which adds the timing models in `views/` (equal to the ones that rel-7 built), `signoff/pending`, `runs/signoff.csv` and the timed test's SDF writer; no layout input changed |
| Record | `runs/signoff.csv`, written by `signoff run --record` on eco-cap-1's database (SIGNOFF PASS, 30 groups passed) |
| Views | `views/`, from eco-cap-1 and rel-7 (identical) |
| Verdict | SIGNOFF PASS: 31 passed, record among them; not applicable: frozen, levels, faults |
| Own checks | 10 of 11 pass; the timed mode switch misses (see Open items) |

Release 1.1 was route-7 (rel-5, commit 59dd941): one capacitance pin over.
Release 1.0 was route-5 (rel-3, commit 6f58217): setup -0.753 ns, hold
-0.134 ns, 16 slew and 25 capacitance pins over. Their records are in
`runs/closure.rst`.

## Results

Figures are from route-8 (release run rel-7) unless the run column says
otherwise; sign-off figures are the same in eco-cap-1's record run, on the same
database. The run records are in `runs/`, the closure of route-1's misses
in `runs/closure.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 (estimate) | 38,743 (49,029 at synthesis with buffers, 8 taps) | `signoff` size check |
| Cells placed and routed, all | 62,000 ceiling | 48,835 | route-8 |
| Die area, aspect | 2,071,000 um2, 1.485 to 1.515 | 2,070,201 um2 (1,755.36 x 1,179.36 um), 1.488 | `signoff` goals |
| Utilization at floorplan, final | 56%, about 70% (ceiling 80%) | 56.50%, 66.97% | `make utilization` |
| Throughput, HR and LR | 560 MS/s, 400 MS/s | 560 MS/s, 400 MS/s | `signoff` goals |
| Gain-step latency | 8 core cycles | 2 cycles | `signoff` goals |
| Core clock phase over 100 switches (RTL) | 3.571 ns | 3.571 ns at `scan_clock_observe` | bench `mode_switch` |
| Core clock phase over 100 switches, routed netlist with SDF | 3.571 ns | low phase 3.568 ns (slow), 3.555 ns (fast) at `scan_clock_observe`, 3.512 and 3.541 ns at the core scan mux output (miss) | `make mode-switch-timed` |
| Core tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 2.506 ns (hr), 0.325 ns | `make clock-report`, sign-off's extraction |
| fab_clk tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 1.214 ns, 0.133 ns | `make clock-report` |
| Global routing overflow | 0, without `-allow_congestion` | 0 | route-8's global routing (the same as route-6's) |
| Router violations, DRC | 0 | 0 | `signoff` routing, drc |
| Setup, every mode, slow corner | no miss | +0.038 ns (hr), +0.095 ns (lr) | `signoff` slack |
| Hold, every mode and corner | no miss | +0.061 ns | `signoff` slack |
| Slew and capacitance | no miss | every limit met; closest: the raw buffer macro's A_DOUT[3] at 63.94 fF against 64 fF (slow) | `signoff` electrical |
| Power, HR workload | (reported) | 75.3 mW | `signoff` power |
| Static IR drop per rail | 3% | 0.40% (4.79 mV) on VDD, 0.19% (2.29 mV) on VSS | `signoff` ir |
| Template read paths (review R7), slow corner, hr | no miss | +0.267 ns worst of 96 | STA on route-3 with sign-off's SPEF |
| LVS, antennas, grid, gate-level runs, clocks, crossings, equivalence, macros | pass | pass | `signoff` |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% (one exclusion) | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff` mutants |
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
empty HOME, `.ci/run` passed 17 of 17 in 22.5 minutes (commit 8240c06), and
the CI run of commit b6cc9fb passed in 1,216 seconds.

`make signoff` rebuilds everything from committed files: the layout (clock
tree, repair passes, routing, repair on the routed database, fill and GDS),
sign-off's extraction, the hand-off views (`make handoff`), the whole
`signoff run` and, beside it, the project's own checks (`make own-checks`: clock
insertion and skew with sign-off's extraction, utilization, scan shift on the
final netlist, the hand-off model check, the timed mode-switch test, the
four-state test and the floorplan check), each with its test on a spoiled
input.
It took about 3.5 hours on 8 cores for rel-3 and 2 hours 20 minutes for
rel-4, whose routed repair still routed every signal net again after each
round. rel-7, with the incremental routed repair and the capacitance ECO,
took 3 hours 7 minutes, sharing the machine with other runs.

## Open items

Items that `signoff` judged and missed stand in `signoff/pending`, one row
each, with the figure; after route-8 only the project's own timed
mode-switch test is there.

- The timed mode-switch test (route-8, and trial eco-cap-1 on the same
  database): no switch cuts a phase and all 3,150 beats arrive at both
  corners, but the clock path's fall delays exceed its rise delays, so every
  low phase, settled or at a switch, is short of 3.571 ns (3.568 ns slow,
  3.555 ns fast at `scan_clock_observe`; 3.512 and 3.541 ns at the core scan
  mux output). The target, phrased for ADC clocks of exactly 50%, does not
  allow for this distortion.
- In the same test, one of the two slow-corner seeds reports `afe_gain_step`
  not low at 4.919 ns, 2.80 ns after `rst_n` fell. The output is cleared
  asynchronously, through the core reset synchronizer's reset pin and the
  reset buffer tree, which take 6.07 ns at the slow corner (OpenSTA on
  route-7's routed database, without the SDC's derates; 6.49 ns with them);
  the bench allows the reset no propagation time.
- The routed repair reroutes every net whose wires have an extension point
  (about 2,400 nets) in each round and in the ECO, since the detailed router
  misreads those wires (DRT-1010) when it keeps them.
- The capacitance ECO sizes standard cells only; a macro output near its
  limit (the raw buffer's A_DOUT[3], 63.94 fF against 64 fF at the slow
  corner) is left to the rounds' repair.
- With a random start state (`+verilator+rand+reset+2`), the bench's first
  reset can fail on unchanged RTL: 5 of 90 runs of `+test=resets` (Verilator
  seeds 1 to 30, bench seeds 1 to 3) failed, and 5 of the 11 tests at
  Verilator seed 4. Verilator may start the core reset synchronizer's output
  at 0, so `core_rst_n` never falls when `rst_n` does, and with the core clock
  stopped during reset, as specified, no core register sees its reset until
  the first core clock edge after release. A level-sensitive clear in silicon
  does not depend on that edge, so this is a simulation artefact. Holding
  `rst_n` high for about 150 ns before the first reset passed 90 of 90 such
  runs in a scratch copy of the bench; it is not in the bench, and no
  random-start run is.
