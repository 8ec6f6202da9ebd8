=====================================================================
route-10: duty trim at scan_clock_observe, and the ECO's held routing
=====================================================================

Route-10 is route-9's flow with one stage more after the final passes, the
duty trim of ``scan_clock_observe`` (``5_2_route_trim.odb``), and the release
1.4 ECO placed and routed so that it tears up no kept wire that it can avoid.
Every stage up to the final passes is route-9's on unchanged inputs.
Paths below are relative to the build folder.

Low phase at scan_clock_observe
===============================

Route-9 lowered the shortest low phase of the core clock at
``scan_clock_observe`` from route-8's 3.568 ns (slow) and 3.555 ns (fast) to
3.556 and 3.552 ns, while at the core scan mux output it rose by 3 ps at both
corners (3.512 to 3.515 ns and 3.541 to 3.544 ns).

The low phase at a point is the ADC clock's half period plus the sum, over
the clock path to that point, of each cell's and wire's rise delay less its
fall delay. Summed over the SDF of route-9's slow corner (the one that the
timed runs read), the path from ``adc_hr_clk`` gives:

.. code-block:: text

   input wire to clkbuf_0_adc_hr_clk          +33.0 ps
   clock buffers to the HR clock gate           +2.6
   HR clock gate (sg13g2_slgcp_1)              +27.9
   core clock OR (sg13g2_or2_2)                -68.1
   core scan mux (sg13g2_mux2_2)               -51.5   cumulative -56.1 ps: 3.5153 ns at the mux output
   seven delay buffers and two tree buffers    -57.6
   observe clock gate (sg13g2_slgcp_1)         +23.0
   port buffer output1603 (sg13g2_buf_1)       +74.3   cumulative -16.1 ps: 3.5553 ns at the port

The timed runs measured 3.515 and 3.556 ns. The port buffer drives the
port's wire, which runs from beside the gate (1158.7, 298.6 um) to the pin at
(825.0, 0 um), and its rise/fall difference grows with that load. The timing
models show the load: the output pin capacitance of ``scan_clock_observe``,
the block's own wire on it, is 0.1195 pF in route-8's models and 0.0993 pF in
route-9's (slow corner, mode hr; 0.0939 and 0.0781 pF fast), and no other arc
of those pins changed but by the delay that goes with it. The router laid
route-9's port net 20 fF lighter, and the low phase at the port followed.

The trim
========

``flow/scripts/observe_trim.sh`` and ``observe_trim.tcl``, after the final
passes (``5_2_route_final.odb``): this flow's extraction of the routed design
at each corner, and OpenSTA's arrival of the rising and of the falling edge at
the port buffer's output, one corner a session, give the low phase at the
port for each candidate load on the observe gate's output net. The loads are
inverters with their outputs open, from one ``inv_1`` to an ``inv_8`` and an
``inv_4``. The stage takes the candidate whose lower low phase of the two
corners is highest while neither passes the half period less 1 ps (so that
the high phase stays at or above the half period), places it beside the gate
with every other cell held, routes that net alone with every other wire held
(``eco/scripts/eco_route.tcl``, ``HOLD_KEPT=1``), and extracts and measures
again. The estimate has no wire to the new cells; an attempt that the routed
wires take over the bound excludes its candidate, and the next one counts the
wires' measured share per cell.

Trial r10-t, on run r9's final database in the working checkout
(``flow/logs/base_trim/``):

.. code-block:: text

   estimate           slow      fast
   none               3.5553    3.5544
   inv_1              3.5564    3.5552
   inv_2              3.5612    3.5569
   inv_2+inv_1        3.5662    3.5587
   inv_2+inv_2        3.5701    3.5604
   inv_4              3.5700    3.5604
   inv_4+inv_1        3.5722    3.5621   (over the bound, and so are the heavier ones)

   attempt 1: inv_2+inv_2 routed  3.57226 slow (over)  3.56201 fast
   wires' share per load cell now 0.00110 and 0.00078 ns
   attempt 2: inv_2+inv_1 routed  3.56981 slow          3.56029 fast  (chosen)

The two inverters sit at 0.00 and 1.92 um from the gate. The router ended
each attempt with 0 violations, and no held wire changed.

The timed mode-switch test on r10-t's database (run tm-r10t, ``make
mode-switch-timed`` with sign-off's extraction, 64 minutes beside other runs):

.. code-block:: text

   corner, seed   scan_clock_observe low / high     core scan mux output low / high
   slow 1 and 2   3.5700 / 3.5720 ns                3.5150 / 3.6270 ns
   fast 1 and 2   3.5590 / 3.5830 ns                3.5440 / 3.5980 ns
   route-9        3.5560 (slow), 3.5520 (fast)      3.5150, 3.5440
   route-8        3.5680 (slow), 3.5550 (fast)      3.5120, 3.5410

All 3,150 beats and 350 records arrived in each run, all 100 switches were
made, no phase at a switch was shorter than the settled ones, and every
error is the low-phase check. No low phase is below route-8's at either
point, and no high phase at the port is below 3.571 ns.

Release 1.4 ECO: neighbours
===========================

On route-9 the ECO's router rerouted 31 nets beside the 74 that the edit
changes (sign-off counted 102 rerouted nets, 93 allowed; route-8 had 17
neighbours). Their changed wires lie around the new cells: six at the dropped
counter's ``full`` and ``increment`` cells, twelve around the counters'
nibble gates, five at the ID decode's long net, four of the matched filter's
rows. Reading the edit's database (``5_2_eco_edit.odb``) against every kept
net's Metal2 segments, 12 of the 19 new cells had a signal pin under or
beside a kept signal net's Metal2 wire; the edit had stepped new cells clear
of clock wires only. The nets over those pins (``net16741``, ``net13873``,
``net13874``, ``net16728``, ``net16090``, ``net18920``, ``_36714_``,
``net16145``, ``net16730`` and others) are among the neighbours that the
router tore up.

Trials, each on the edit's database of the trimmed base, in the working
checkout:

.. code-block:: text

   eco-h1  route-9's placement, every other net held            35 violations left; stopped in the fifth
                                                                 iteration (stubborn tiles, over 10 minutes)
   eco-h2  as h1, held passes of 5 iterations, release           9 nets released, then 70 violations; stopped
   eco-h3  pins with a free Metal2 track (no margin above         1 violation, net15083 released, then 2 left
           or below), held routing                               between net15083 and dropped_count[15]
   eco-h4  as h3, the violations printed                          the 2: Metal2 spacing at pin D of
                                                                 eco_dropped_count_nibble_3, where a kept
                                                                 wire ends 0.12 um below the pin
   eco-h5  as h4, nets within 2 um released as well              30 released, the 2 stay; stopped
   eco-h6  0.4 um margin above and below each pin                 0 violations after the held passes; the
                                                                 antenna repair inserted 1 diode, and the
                                                                 script stopped on 'unrouted nets remain'
                                                                 with every kept net still held
   eco-h7  as h6, to print the unrouted nets                      stopped before its end
   eco-h8  as h6, the held nets given back to ROUTED before       the antenna repair found 1 violation, then 32,
           the antenna repair                                    inserted 40 diodes, 449 router violations;
                                                                 stopped
   eco-h9  as h6, no net held but the clock nets                  223, 17, 10, 0 violations (as with the hold);
                                                                 1 diode, then none; 0 violations

Trials h1 to h5 ran at 4 threads and h6 to h9 at 8, as ``eco/layout.mk`` now
does. With the new placement the router's
main passes went the same way with and without the hold, so the hold is left
to the duty trim, where it routes one net. ``make eco-rerouted`` on h9:

.. code-block:: text

   rerouted changed 74
   rerouted clock 0
   rerouted neighbour 11
   rerouted total 85
   neighbour: _00009_ _01098_ _08488_ _08538_ _28432_ _30712_ _30732_ _30733_ net16287 net17111 net17113

Sign-off's frozen group on h9's layout counted nets_rerouted 84 (at most 93),
cells_added 19 and cells_moved 0. Five of the neighbours lie along the ID
decode's net, which runs from about (600, 740) um to the new ``nand2b`` at
(1507, 363) um, and ``_01098_`` beside that cell; the new cells' nibble
gates moved by up to 12.5 um to find free tracks.

Release run rel-11
==================

A clean clone of the repository in ``/var/cache/purcell_edp/rel11`` with an
empty build folder and an empty HOME, brought forward between stages as the
layout changed:

.. code-block:: text

   5c3bfaa   make layout     08:04 to 10:32   stopped at the start of the final passes (2 h 28 min, beside trials)
   2c98f11   make layout     10:32 to 10:55   final passes, duty trim, fill and GDS
   30dee29   make layout     11:07 to 11:29   the same stages again (eco_route.tcl changed); 6_final.odb equal
                                              to the 2c98f11 build's and to trial r10-t's bit for bit
   19523fc   make signoff    11:39 to 13:20   layout up to date; extraction, views, sign-off, own checks, and
                                              the release 1.4 ECO with its sign-off and own checks

No input of the base layout differs between 30dee29 and 19523fc; the later
commits change the ECO's routing rule, its timing models and the pending
rows. The ECO's databases equal trial eco-h9's bit for bit (edit, routing
and ``6_final.odb``).

Sign-off of route-10 (``build/signoff/full.txt``): SIGNOFF PASS, 30 groups
passed; lock, frozen, levels and faults not applicable. The clone lies away
from the lock folder, so ``lock`` had nothing to compare; ``signoff run
--only lock`` in the working checkout, on the same locked files, passed (2 of
2, and 1 of 1 for the ECO's configuration). The record group compared 23 of
23 figures with ``runs/signoff.csv`` (route-9's, written by r9). Every
figure equals r9's: setup +0.1346 ns (hr, slow), +0.2929 ns (lr), hold
+0.0610 ns (fast), power 87.75 mW, IR drop 5.07 mV on VDD, mutants 27 of 30
and 17 of 20; excerpts in ``route10_excerpts.txt``.

Own checks of route-10: every one passes but the timed mode-switch test
(the listed miss):

.. code-block:: text

   PASS  clock-report, clock-report-test, utilization, utilization-test, scan-test
   PASS  handoff-check, handoff-check-test
   FAIL  mode-switch-timed (the listed miss)
   PASS  mode-switch-timed-bad, reset-timing, reset-timing-test
   PASS  antenna-strict (4 gates above 200, none above 220, as on route-9), antenna-strict-test
   PASS  fourstate, floorplan

The timed test's figures are tm-r10t's, listed above; the runs' error counts
are 13,538 and 13,472 (slow, seeds 1 and 2) and 22,504 and 22,515 (fast),
all of one kind, the bench's low-phase error at ``scan_clock_observe``; the
monitor's verdicts add the low phase at the core scan mux output.

The release 1.4 ECO on route-10 (``build/eco/src/build/signoff/full.txt``):
SIGNOFF PASS, 31 groups passed; lock, levels and faults not applicable.

.. code-block:: text

   functional_eco: cells added 19 (12 sg13g2_nand4_1, 3 sg13g2_nor4_1, 3 sg13g2_nor2b_1, 1 sg13g2_nand2b_1)
   functional_eco: cells moved 0, nets changed 74; nibble gates stepped up to 12.48 um to free Metal2 tracks
   router: 223, 17, 10 and 0 violations; antenna repair 1 diode, then none; 0 violations
   frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes each
   goals: cells_added 19 (19), cells_moved 0 (at most 0), nets_rerouted 84 (at most 93)
   setup +0.1346 ns (hr, slow), hold +0.0610 ns (fast); slew 0.5372 of 0.5952 ns, capacitance 62.63 of 64 fF
   power 87.75 mW, IR drop 5.07 mV on VDD; mutants 26 of 30 (bar 26) and 17 of 20
   reset propagation, slow: afe_gain_step 6.523, rec_valid 4.960, rec_data 7.189, rec_last 5.457,
                            reg_ack 3.504, reg_rdata 5.769 ns

Own checks on the ECO: all pass but the listed timed mode-switch miss, with route-10's figures; its strict antenna check finds the same four gates between 200 and 220 and none above; the mutant equivalence proofs on the patched copy pass, 8 of 8.

Against route-9's ECO (run r9): nets_rerouted 84 for 102, setup and hold
the same to 0.2 ps, the same reset figures.

What was not done
=================

* The duty trim's choice rests on this flow's extraction; the timed runs
  read sign-off's. On route-10 the stage's figures for the port's low phase
  lie 0.2 ps (slow) and 1.3 ps (fast) from the timed runs'.
* The hold in ``eco_route.tcl`` is used by the duty trim alone; its header
  still gives the ECO's route-9 figure that led to it.
* The core scan mux output's low phase (3.515 ns slow) is untouched: the
  trim acts after the mux, at the port only.
