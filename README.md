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

![Routed layout, route-10](runs/layout.png)

**Status: route-10 and the release 1.4 ECO on it SIGNOFF PASS in release
run rel-11, one `make signoff` in a clean clone of commit 19523fc; the timed
mode-switch test still misses, and the block is not accepted on it.** The
block is signed off by the installed `signoff` command, and only `SIGNOFF
PASS` counts.
Route-10 is route-9's flow with a duty trim at `scan_clock_observe` after
the final passes; route-9 added an antenna diode beside each SRAM input and
beside each cell input that an SRAM output drives, and final passes on the
routed design (`runs/route9.rst`, `runs/route10.rst`). The project's strict
antenna check, which reads the GDS with the SRAMs' own wires and gates and
counts a diode or a driver only from the metal that joins it, finds no gate
above a ratio of 220 and four between 200 and 220 (201.6 at most), none on
an SRAM net; sign-off's own antenna group reads the SRAMs from their LEF and
does not see these nets.
Release 1.4 is the functional ECO on the base layout, built and judged with
it by one `make signoff` (release run rel-11).
The statement of work also accepts the block only with a clean mode-switch
test, and the project's timed run of it on the routed netlist misses: every
low phase of the core clock, with or without a switch, is short of 3.571 ns,
at the core scan mux output by 27 to 56 ps and at `scan_clock_observe` by 1
to 12 ps, which is the clock path's rise/fall difference; the switches add
no shortening. With ADC clocks of exactly 50%, the target needs rise and
fall delays equal to the picosecond at both corners. The item awaits the
statement of work's owner; it is listed in `signoff/pending` and under Open
items.

## Route-10

| Item | Value |
|---|---|
| Layout commits | 2c98f11 (duty trim at `scan_clock_observe`); route-9's e639fd7 (antenna diodes at the SRAMs, the strict antenna check) and 69d1e8f (final passes on the routed design) |
| Release run | rel-11: `make signoff` in a clean clone of 19523fc with an empty build folder and HOME; its layout stages were built at 5c3bfaa up to the final passes and at 30dee29 from there (final passes, duty trim, fill and GDS), with the inputs that 19523fc has. Route-10's database equals trial r10-t's, and the ECO's trial eco-h9's, bit for bit |
| Duty trim | `flow/scripts/observe_trim.sh` after the final passes: dummy loads (inverters with open outputs) on the observe clock gate's output net, chosen from the low phase at the port that this flow's extraction gives at each corner, so that it comes as close to the half period as it can without passing it; route-10 has an `inv_2` and an `inv_1` beside the gate (low phase 3.5698 ns slow and 3.5603 ns fast by this flow's extraction, untrimmed 3.5553 and 3.5544). The port's wire, which route-8's routing laid 20 fF heavier than route-9's, had set that figure before |
| Antenna diodes | 2,321 of `flow/scripts/macro_diodes.tcl` (1,894 at SRAM inputs, 427 at cell inputs on SRAM output nets) and 233 of the router's antenna repair, as in route-9; 51,142 (7 macros among them) cells in all, fill aside |
| Strict antenna check | `make antenna-strict` on route-10's GDS in rel-11: 4 gates above 200, 0 above 220, no SRAM net (201.6 on a record FIFO register's input net, 201.0 on the `reg_addr[0]` input's hold buffer), as on route-9; `make antenna-strict-test` fails and passes the small layouts as it should |
| Sign-off | rel-11: SIGNOFF PASS, 30 groups passed (frozen, levels and faults had nothing to judge; lock was not applicable in the clean clone, which lies away from the lock folder, and passed in the working checkout on the same locked files); the record group compared 23 of 23 figures with `runs/signoff.csv`; setup +0.1346 ns (hr, slow), +0.2929 ns (lr), hold +0.0610 ns; slew closest 0.5371 of 0.5952 ns (raw_b `A_DIN[34]`), capacitance closest 62.62 of 64 fF (filter_b `A_DOUT[42]`); power 87.75 mW; IR drop 5.07 mV (0.42%) on VDD, 2.3 mV on VSS; mutants 27 of 30 and 17 of 20. Every figure equals route-9's (run r9) |
| Timed mode-switch test | rel-11 (`make mode-switch-timed`, two seeds at each corner): shortest low phase at `scan_clock_observe` 3.570 ns (slow) and 3.559 ns (fast), shortest high phase there 3.572 and 3.583 ns; at the core scan mux output 3.515 and 3.544 ns (route-8: 3.568, 3.555, 3.512 and 3.541 ns; route-9: 3.556, 3.552, 3.515 and 3.544 ns). All 3,150 beats and 100 switches in each run; every error is the low-phase check (13,472 to 22,515 a run). A listed miss |
| Release 1.4 ECO | the edit as before (19 cells added, 0 moved, 74 nets changed), each new cell placed where every signal pin has a free Metal2 track (up to 12.5 um from its target), routed with every clock net's wires held and 0 router violations; the router's antenna repair added 1 diode. `signoff/purcell_edp_eco.toml` in rel-11: SIGNOFF PASS, 31 groups passed (lock, levels and faults not applicable); frozen ports, pins, pin order, outline, clock tree and placement: 0 changes each; cells_added 19, cells_moved 0, nets_rerouted 84 (at most 93; route-9's ECO: 102); setup +0.1346 ns, hold +0.0610 ns, mutants 26 of 30 (the bar) and 17 of 20, 87.75 mW, IR drop 5.07 mV. Reset propagation `afe_gain_step` 6.523, `rec_valid` 4.960, `rec_data` 7.189, `rec_last` 5.457, `reg_ack` 3.504, `reg_rdata` 5.769 ns. Own checks on the ECO: all pass but the listed timed mode-switch miss, with route-10's figures; its strict antenna check finds the same four gates between 200 and 220 and none above; the mutant equivalence proofs on the patched copy pass, 8 of 8 |
| Views | `views/`: route-10's timing models (regenerated; they differ from route-9's only in the arcs of `scan_clock_observe`) and its abstract, which equals route-8's and route-9's; `views/eco/`: the ECO'd block's timing models on route-10 |
| Records | `runs/route10.rst` with its excerpts in `runs/route10_excerpts.txt`; run table rows r10-t, tm-r10t, eco-h1 to eco-h9 and rel-11 |

## Release 1.4 on route-8

Release 1.4 as first released by release runs rel-9 and rel-10, on route-8;
release run rel-11 builds and judges it on route-10 (section Route-10).

| Item | Value |
|---|---|
| Release commit | ada712b, the checkout of release run rel-10: the documents' corrections (38fa926) and the reset checks of all six outputs (ada712b) on top of release run rel-9's c3cc6fa; the commit after it adds the run's records |
| Release run | rel-10: `make signoff` in a clean clone with an empty build; its layout stages were built at 67bb93c (121 minutes; no layout input differs from ada712b's) and the rest at ada712b (109 minutes). Every sign-off figure equals rel-9's; the databases' SHA-256 digests are in `runs/release14_rel10.rst`. rel-9 (c3cc6fa, 147 minutes) gave route-8's database equal to rel-8's bit for bit, and the ECO's equal to trial eco-6's |
| Change | error counters `SKIPPED_SHOTS`, `DROPPED_RECORDS`, `OVERFLOW_SHOTS` stop at 0xFFFF until `rst_n` or the core-only reset; `ID` 0x4544_5002; patches in `eco/patches` |
| ECO | `eco/scripts/functional_eco.tcl` and `eco/scripts/eco_route.tcl` on route-8's final database: 19 cells added (2 of them stepped clear of clock wires), 0 start cells moved, 74 nets changed and routed in detail with the 933 clock nets' wires held, 0 router violations |
| Frozen figures | ports, pins, pin order, outline, clock tree, placement: 0 changes each; cells_added 19 (goal 19), cells_removed 0, cells_resized 0, cells_moved 0 (goal 0), nets_rerouted 91 (goal at most 93); by kind (`make eco-rerouted`): 74 changed by the edit, 17 neighbours, 0 clock nets (rel-8: 74, 20 and 14) |
| Equivalence | `equiv` against the patched RTL's synthesized netlist: 101 of 101 outputs, 5,500 of 5,500 registers' next states, 5,497 clocks and resets, 1,894 macro inputs proved equal; `rtl` against the patched RTL: 5,653 of 5,653 registers proved (rel-9 and rel-10) |
| Sign-off, route-8 | SIGNOFF PASS, 30 groups passed (rel-9 and rel-10); mutants 27 of 30 and 17 of 20 |
| Sign-off, ECO | SIGNOFF PASS, 31 groups passed (rel-9 and rel-10); mutants 26 of 30 (bar 26, mutant 10 undecided) and 17 of 20. rel-8's ECO ended SIGNOFF OPEN with 25 of 30 on a `tool:` row, which is removed |
| Timing, ECO | setup +0.0384 ns (hr, slow), hold +0.0615 ns; route-8 +0.0385 and +0.0612 (rel-9 and rel-10) |
| Power | 87.67 mW on both, over the HR workload's sustained traffic (rel-8: 75.86 mW over the whole run); IR drop on VDD 4.86 mV on route-8, 4.87 mV on the ECO |
| Own checks | on route-8 and on the ECO (rel-9 and rel-10): all pass but the timed mode-switch test, the listed miss (shortest low phase 3.568 ns slow and 3.555 ns fast at `scan_clock_observe`, the same on route-8 and on the ECO, whose slow figure was 3.567 ns in rel-8 with the clock wires moved); the ECO's run adds the mutant equivalence proofs on the patched copy (8 of 8). In rel-10 the reset propagation check compares all six outputs with their stated times, and its test refuses 18 spoiled limit inputs, on both layouts |
| Views | then: route-8's abstract and timing models (releases 1.2 and 1.3) in `views/`, and the ECO'd block's timing models from trial eco-6 in `views/eco/`; both now hold route-10's (section Route-10) |
| Records | `runs/release14_rel10.rst` (the reset checks of `rec_data` and `rec_last`, the documents' corrections, rel-10's verdicts and digests), `runs/release14_rel9.rst` (the stopped LR clock, the mutants before and after, the rerouted nets by kind, the power before and after, the verdicts) and `runs/release14.rst` (rel-8); `eco/README.md`; release history in `runs/releases.rst` |

## Release 1.3

| Item | Value |
|---|---|
| Release commit | the commit that adds `runs/release13.rst` (the records of fn13 and tm13) on top of ad2c894 |
| Testbench and checks | commit ad2c894: ports driven and read at the interface's times, reset checks from each output's reset propagation time, a random-start `resets` run, errors counted by kind |
| Layout | route-8, release 1.2's (layout commit 9282d8e, run rel-7); no layout input changed |
| Views | `views/`, release 1.2's (from eco-cap-1 and rel-7, identical) |
| Sign-off | rel-7's whole run: SIGNOFF PASS, 31 passed. With the release 1.3 bench on rel-7's database (run fn13): bench 18 of 18, gatesim 24 of 24, coverage 100% lines and branches, mutants 26 of 30 and 17 of 20 (the same as rel-7) |
| Record | `runs/signoff.csv`, release 1.2's: the figures that fn13 gave are the recorded ones (560.004 and 400 MS/s, 2 cycles), so none moved and no record run was made |
| Own checks | timed mode-switch test with the new bench (run tm13): misses on the low phase alone, every error of its four runs being that check; `make mode-switch-timed-bad`, `make reset-timing` and `make reset-timing-test` pass on rel-7's database; the other own checks are rel-7's (all pass) |
| Records | `runs/release13.rst`; release history in `runs/releases.rst` |

Release 1.2 was route-8 with the earlier bench (rel-7, commits 9282d8e and
32ce22a), release 1.1 route-7 (rel-5, commit 59dd941) and release 1.0
route-5 (rel-3, commit 6f58217); `runs/releases.rst` says what each changed
and `runs/closure.rst` holds their sign-off records.

## Results

Figures are from route-10 (release run rel-11) where the run column names
rel-11, and otherwise from route-8 (release run rel-7) unless the run column
says otherwise. Route-10's sign-off figures and its clock, utilization and
reset figures equal route-9's (run r9); route-8's sign-off figures are the
same in eco-cap-1's record run and in release runs rel-8, rel-9 and rel-10,
on the same database, but for power (taken over the HR workload's sustained
traffic since rel-9). The ECO of release 1.4 is compared with route-8 in
`runs/release14_rel9.rst` and `runs/release14_rel10.rst`, and with route-10
in `runs/route10.rst`. The run records are in `runs/`, the closure of
route-1's misses in `runs/closure.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 (estimate) | 38,743 (49,029 at synthesis with buffers, 8 taps) | `signoff` size check |
| Cells placed and routed, all | 62,000 ceiling | 51,142 with the 7 macros, 2,554 of them antenna diodes and 2 the duty trim's loads (route-9: 51,140; route-8: 48,835) | rel-11 |
| Die area, aspect | 2,071,000 um2, 1.485 to 1.515 | 2,070,201 um2 (1,755.36 x 1,179.36 um), 1.488 | `signoff` goals |
| Utilization at floorplan, final | 56%, about 70% (ceiling 80%) | 56.50%, 67.61% (route-8: 66.97%) | `make utilization`, rel-11 |
| Throughput, HR and LR | 560 MS/s, 400 MS/s | 560 MS/s, 400 MS/s | `signoff` goals |
| Gain-step latency | 8 core cycles | 2 cycles | `signoff` goals |
| Core clock phase over 100 switches (RTL) | 3.571 ns | 3.571 ns at `scan_clock_observe` | bench `mode_switch` |
| Core clock phase over 100 switches, routed netlist with SDF | 3.571 ns | low phase 3.570 ns (slow), 3.559 ns (fast) at `scan_clock_observe`, 3.515 and 3.544 ns at the core scan mux output, the same at switches as settled (miss); high phases 3.572 to 3.627 ns; route-9: 3.556, 3.552, 3.515 and 3.544 ns (r9); route-8: 3.568, 3.555, 3.512 and 3.541 ns (runs tm13, rel-9 and rel-10) | `make mode-switch-timed`, rel-11 |
| Core clock phase over 100 switches, final netlist without delays | 3.571 ns | BENCH PASS from three random starts and all ones, both seeds: no phase under 3.5705 ns at `scan_clock_observe`, settled phases within 1.5 ps of half the period | `signoff` gatesim, run fn13 |
| Reset assertion at the outputs, slow corner | within the interface's times (section Reset) | `afe_gain_step` 6.525 ns (7.2), `rec_valid` 4.960 (5.5), `rec_data` 7.189 (8.0), `rec_last` 5.458 (6.1), `reg_ack` 3.504 (3.9), `reg_rdata` 5.768 (6.4); the ECO within 2 ps of these | `make reset-timing`, rel-11 |
| Resets from random start states | pass | 90 of 90 runs of `+test=resets` | `tests/random_start/sweep.sh` |
| Core tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 2.505 ns (hr), 0.324 ns | `make clock-report`, sign-off's extraction, rel-11 |
| fab_clk tree insertion and skew, slow corner | 2.7 ns, 0.6 ns | 1.220 ns, 0.137 ns | `make clock-report`, rel-11 |
| Global routing overflow | 0, without `-allow_congestion` | 0 | global routing, r9 and rel-11 |
| Router violations, DRC | 0 | 0 | `signoff` routing, drc, rel-11 |
| Setup, every mode, slow corner | no miss | +0.135 ns (hr), +0.293 ns (lr) | `signoff` slack, rel-11 |
| Hold, every mode and corner | no miss | +0.061 ns | `signoff` slack, rel-11 |
| Slew and capacitance | no miss | every limit met; closest: the filter buffer macro's A_DOUT[42] at 62.62 fF against 64 fF, and the raw buffer's A_DIN[34] at 0.537 ns against 0.595 ns (slow) | `signoff` electrical, rel-11 |
| Power, HR workload | (reported) | 87.75 mW over the workload's sustained traffic (36.6 us); route-8: 87.67 mW, and over the whole run 75.9 mW (rel-8) | `signoff` power, rel-11 |
| Static IR drop per rail | 3% | 0.42% (5.07 mV) on VDD, 0.19% (2.3 mV) on VSS (route-8: 4.86 and 2.31 mV) | `signoff` ir, rel-11 |
| Template read paths (review R7), slow corner, hr | no miss | +0.267 ns worst of 96 | STA on route-3 with sign-off's SPEF |
| LVS, antennas, grid, gate-level runs, clocks, crossings, equivalence, macros | pass | pass | `signoff`, rel-11 |
| Antenna ratio on the GDS, SRAMs' wires and gates included, a diode or driver counted from the metal that joins it | 200 (up to 220 stands, listed) | 4 gates above 200, none above 220: 201.6 (a record FIFO register's input net), 201.0 (`reg_addr[0]`'s hold buffer) | `make antenna-strict`, r9 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% (one exclusion) | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (release 1.4 ECO: 26 of 30 and 17 of 20 on route-8 and on route-10) | `signoff` mutants, mut-base, mut-eco, rel-9, rel-10, r9 and rel-11 |
| Scan shift through every chain, final netlist | every chain shifts | pass | `make scan-test`, rel-11 |
| Hand-off timing models against the block's STA | 20 ps or 1% | pass | `make handoff-check`, rel-11 |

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
| `flow/` | OpenROAD-flow-scripts configuration, SDC per mode, floorplan, grid, placement, scan, antenna diode, repair, duty trim and hand-off scripts, and the strict antenna check (`flow/antenna.mk`) |
| `signoff/` | the sign-off configurations (`purcell_edp.toml` for the base layout, `purcell_edp_eco.toml` for the release 1.4 ECO on it), the locked limits and the pending rows |
| `eco/` | the release 1.4 ECO: patches to the sources, the database edit and routing scripts, the make fragments that build and judge it (`eco/README.md`) |
| `views/` | the committed abstract (LEF) and timing models (Liberty) of the base layout, and in `views/eco/` the ECO'd block's timing models, which `signoff` compares with a fresh `make handoff` |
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
lock,design,bench,mutants,coverage`, the 90 random-start runs of
`+test=resets` on the bench that sign-off built (`tests/random_start`), the
flow through placement with `signoff run --early` on the placed database and
the floorplan check, the utilization report and the scan shift simulation of
all eight chains on the placed netlist, each with its test on a spoiled
input, the four-state simulation, and the strict antenna check's test on small
layouts that must fail and pass. In the background beside these it runs
the equivalence proofs of the mutants that no bench run can catch
(`tests/equiv`), builds the release 1.4 ECO's patched copy (`make
eco-source`), runs `signoff run --only lock,design,bench,coverage` and the
same equivalence proofs there, and last the copy's counters unit bench with
its saturation mutants.
It ends with a line `checks: N passed, N failed`; in a clean clone with an
empty HOME, `.ci/run` of commit b309a6d passed 21 of 21 in 24.2 minutes with
`CI_CORES=6` on a quiet machine (sign-off's function groups 14.5 minutes, the
patched copy's 11.6 beside them); 5a8d4cf, with the stopped-clock segments in
`resets`, passed 21 of 21 in 25.5 minutes, a3d6475 in 28.4 minutes beside
release run rel-9, and ada712b, with the reset checks of `rec_data` and
`rec_last`, in 35.7 minutes beside rel-10's layout build, and 69d1e8f, with
the strict antenna check's test, passed 22 of 22 in 65 minutes with
`CI_CORES=4` beside run r9's sign-off (load 11 to 19 on 15 cores), and
19523fc, with the duty trim and the ECO's new placement, passed 22 of 22 in
67 minutes with `CI_CORES=3` at the lowest priority beside release run
rel-11. Commit 21f726a passed 20 of 20 in 29.5
minutes beside a release build (load about 20 on 15 cores), and commit
2b91928, whose bench compiled to 85 MB of C++, took 86 minutes.

`make signoff` rebuilds everything from committed files: the layout (clock
tree, repair passes, antenna diodes at the SRAMs, routing, repair on the
routed database, the duty trim at `scan_clock_observe`, fill and GDS),
sign-off's extraction, the hand-off views (`make handoff`), the whole
`signoff run` and, beside it, the project's own checks (`make own-checks`: clock
insertion and skew with sign-off's extraction, utilization, scan shift on the
final netlist, the hand-off model check, the timed mode-switch test, the
reset propagation to the outputs against the bench's limits, the strict
antenna check on the GDS, the four-state test and the floorplan check), each
with its test on a spoiled input.
Beside the sign-off and the own checks it builds and judges the release 1.4
ECO (`make eco-signoff`, `eco/README.md`): the patched copy, its synthesis,
the edit and routing on the base's final database, fill and GDS, extraction and
hand-off views in the copy, the whole run of `signoff/purcell_edp_eco.toml`
and the own checks on the ECO'd layout. The target exits non-zero while an
own check misses (the timed mode-switch test) or a verdict is not
`SIGNOFF PASS`.
It took about 3.5 hours on 8 cores for rel-3 and 2 hours 20 minutes for
rel-4, whose routed repair still routed every signal net again after each
round. rel-7, with the incremental routed repair and the capacitance ECO,
took 3 hours 7 minutes, sharing the machine with other runs; rel-8, with the
ECO and the faster bench build, 2 hours 45 minutes, and rel-9 2 hours 27
minutes, beside a CI trial. rel-10 took 2 hours 1 minute for the layout and
1 hour 49 minutes for the rest.
Run r9 (route-9, in the working checkout) took 2 hours 12 minutes for the
layout, 7 minutes for the extraction and views, and 57 minutes for the whole
`signoff run` beside the own checks and the ECO's layout. Release run rel-11
built the layout up to the final passes in 2 hours 28 minutes beside other
runs, the final passes, duty trim and finish in 22 minutes, and the rest of
`make signoff` in 1 hour 41 minutes (sign-off 46 minutes, the ECO's chain from its
synthesis to its own checks 1 hour 37 minutes).

## Open items

- The strict antenna check leaves four gates between 200 and 220 on route-10:
  a record FIFO register's input (201.6) and the hold buffer of the
  `reg_addr[0]` input (201.0), whose net has no driver inside the block. The
  limit is 200; a ratio up to 220 stands, as the check is written. The
  block's abstract carries no antenna figures for its pins (integration
  notes, section Antennas).
- SRAM input diodes lie up to 227.6 um from their pins (Manhattan), since the
  rows just outside the pin edges' 20 um halos are full along the raw and
  filter buffers; 247 of the 1,894 lie over 50 um away. The strict check
  finds no SRAM net above 200 with them; how far a diode may lie has not
  been worked out.
- On the patched copy sign-off's proof that mutant 10
  (`u_matched_filter.stage_number` left without reset) changes no output
  still stops undecided (signoff 1.6d; on the base's RTL it ends in 3.4 s),
  so the ECO's whole draw counts it as a survivor and passes with 26 of 30
  caught, the bar. The project's `tests/equiv` proves the change equivalent
  on the patched copy (`make eco-own-checks`, CI). A new survivor in the
  ECO's draw would leave the group short.

Items that `signoff` judged and missed stand in `signoff/pending`, one row
each, with the figure. The one row is the project's own timed mode-switch
test; the ECO's goals row of route-9 is gone, since rel-11's ECO met its
goals.

- The timed mode-switch test (route-10 in release run rel-11, the same on the base and on the ECO; route-8 in release runs rel-9 and rel-10): no switch cuts a phase and all
  3,150 beats arrive at both corners, but the clock path's fall delays up to
  the core scan mux exceed its rise delays, so every low phase there,
  settled or at a switch, is short of 3.571 ns (3.515 ns slow, 3.544 ns
  fast), and at `scan_clock_observe`, where the duty trim brings it back,
  still by 1 to 12 ps (3.570 ns slow, 3.559 ns fast; route-8: 3.568 and
  3.555 ns; route-9: 3.556 and 3.552 ns). Every error of the four runs is
  that check. The target, phrased for ADC clocks of exactly 50%, leaves no
  room for any rise/fall difference on the clock path; a phrasing that
  bounds the shortening that a switch adds (none here) would be met. It
  awaits the statement of work's owner, and the block is not accepted on it.
- With OpenSTA's reset arcs on (`sta_preset_clear_arcs_enabled`, as
  `make reset-timing` runs it), the paths from `rst_n` through the
  synchronizers' clears to the outputs count against the SDC's
  `set_max_delay 7.0` from `rst_n` less each output's output delay, and show as
  violated (for example -6.92 ns to `rec_data[51]`). Sign-off's timing runs
  without those arcs, so the SDC's limit applies only to the recovery paths;
  the interface's reset assertion times (section Reset) state what the
  outputs do. The SDC has not been changed for this.
- The routed repair reroutes every net whose wires have an extension point
  (about 2,400 nets) in each round, since the detailed router misread those
  wires (DRT-1010) in route-5's repaired databases; the final passes then
  repair what that moved. The release 1.4 ECO and the duty trim keep them,
  and the router read route-8's, route-9's and route-10's final databases
  without that error.
- The duty trim's loads are inverters whose outputs are left open, on the
  observe clock gate's output net. Each switches with the core clock; their
  power is within the figure that sign-off gives.
- The capacitance ECO sizes standard cells only; a macro output near its
  limit (the raw buffer's A_DOUT[3], 63.94 fF against 64 fF at the slow
  corner) is left to the rounds' repair.
- Resets from random start states run on RTL only (the `resets` run and
  `tests/random_start/sweep.sh`); sign-off's gate-level runs start the
  netlists from three random states and all ones. In simulation the first
  reset needs an edge: an `always_ff` with an asynchronous reset that is low
  from time zero never sees one, so the bench holds `rst_n` high for 100 to
  200 ns first, which a level-sensitive clear in silicon does not need.
