============================
Closure after the first pass
============================

route-1 left twelve classes of misses. This record gives, for each, what the
tools said, the cause we found, the fix and the figures before and after.
The runs are grt-4 to grt-7 (global routing trials) and route-3, the routed
run that ``make signoff FLOW_VARIANT=v6`` built and judged with the scripts of
commit bf7137d; the run table is in runs.rst.

Power grid
==========

route-1 shorted VDD to VSS on Metal5: every core strap began 0.11 um below a
rail, so the rails' via stacks to TopMetal1 touched the other net.
The core's Metal5 straps carried no rail current at all (the rails join
TopMetal1 directly), and the specification's derivation (section Power grid)
gives about 0.07 mV of static drop at 100 mW from the rails and TopMetal1
alone, against 36 mV.
The core straps were removed, which also gave Metal5 back to the east-west
routes:

.. code-block:: text

   grt-3 (route-1 scripts)  Metal5  Original 444338  Derated 364865  17.89%
   grt-4 (no core straps)   Metal5  Original 480654  Derated 394448  17.94%

Congestion
==========

route-2 stopped with 54 overflow after 40 iterations, 1 a gcell, in the
horizontal band south-west of the FIFO channel's opening (x 1,150 to 1,425 um,
y 540 to 865 um). With Metal5 freed, grt-4 routed with no overflow after 10
iterations (283 s), without ``-allow_congestion``.

grt-5 (the FIFO write stages) stopped at 112 overflow after 25 iterations:
every overflowing gcell had a capacity of 0 over the south inner row (x 1,150
to 1,230 um and near 550 um). The sources were port buffers and hold buffers
that legalization and repair had put into the dead end under the row
(``output1598`` at (1,714, 144) um, ``hold18529`` at (905, 117) um), whose nets
then crossed it. That part of the dead end holds no macro pin and is now a
hard placement blockage. grt-6 routed with no overflow.

grt-7 added a reordering of the scan chains on the final placement, to
shorten the scan data paths below. It did not clear: 303 to 534 overflow
between iterations 45 and 60, with the south-edge scan nets over the south
inner row among the sources. The reordering was backed out.

At global routing the flow's own antenna repair added 87 diodes in grt-6 and
its incremental router then iterated on their nets for over 20 minutes; the
diodes now go in at detailed routing only (``SKIP_ANTENNA_REPAIR``).

Slew and capacitance
====================

route-1 had 163 slew and 105 capacitance misses at the slow corner, worst
``u_record_builder.fifo_data[4]/Q`` 564.5 fF, on the FIFO write nets that run
up to 1.4 mm along the north channel. The FIFO's write port is now registered
at the channel mouth and again beside each macro (an RTL change with its unit
test), and ``fifo_place.tcl`` places both stages before global placement.
``post_grt.tcl`` runs repair_design on global-route parasitics; in grt-6 it
found 3 slew and 8 capacitance misses and fixed them with 11 buffers.

Setup and hold after routing
============================

The routed repair (``make route-repair``) runs one corner and one mode a pass
on the routed database, with the platform's extraction of the routed wires,
then routes every signal net again. Writing it took four tries on route-1's
database: with the SPEF read and no global router, the resizer crashed in
addDirtyNet; on the stored guides, buffering failed with RSZ-0074 (the guides
miss the antenna diodes), and again after a fresh global route; sizing alone
ran. The detailed router could not take back its own wires (DRT-1010 on pin
patches), so the routing step starts from new guides for every signal net.

Its hold margin is 0.06 ns. On route-1 the hold slack with sign-off's fast
extraction was up to 0.053 ns below the slack with the platform's rules
(3,593 endpoints within 0.5 ns; mean -0.003 ns, best +0.066 ns).

The passes on route-3 (worst slack before, after; ns):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Cells
   * - slow, flow constraints, hold
     - -0.22
     - +0.07
     - 57
   * - slow, shift, hold
     - +0.06
     - +0.06
     - 0
   * - fast, flow constraints, hold
     - -0.13
     - +0.06
     - 100
   * - fast, shift, hold
     - +0.05
     - +0.06
     - 7
   * - slow, flow constraints, setup
     - -1.92 (TNS -17.95)
     - 0.00
     - 22
   * - slow, lr, setup
     - -0.55
     - 0.00
     - 6
   * - slow, shift, setup
     - -0.34
     - +0.12
     - 1
   * - fast, flow constraints, hold
     - +0.06
     - +0.06
     - 0

The setup misses before repair were scan data inputs (``SCD``) of flops that
the final placement had moved away from their chain neighbours, and fabric
paths of the register port.

What is left after the routed repair is set by the routing that follows it.
Every pass met its target on the platform's extraction with placement
estimates for the nets it changed, and sign-off's run on the rerouted layout
found:

.. code-block:: text

   fail setup/hr/slow_1p08V_125C: -2.4614 ns, reg_req to u_register_port.core_write_data[1]$_DFFE_PN0P_/D;
        88 of 11462 endpoints miss, by 27.18 ns in all
   fail setup/lr/slow_1p08V_125C: -2.4614 ns, same path; 23 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.63757 ns, rst_n to u_record_fifo.low_pins_data[30]$_DFF_PN0_/RESET_B;
        24 of 5497 endpoints miss

The reg_req path runs through two buf_1 buffers from placement's repair that
drive 289 fF and 283 fF at 1.8 ns of slew (1.47 and 1.73 ns), and through
four hold delay cells (3.4 ns at the slow corner) that the fast-corner hold of
the fabric inputs asked for. The resizer cannot buffer on the routed
database here (RSZ-0074, also from repair_design on route-3's database), so
the routed repair sizes only. Hold is met in every mode at both corners.

route-4: a second round
=======================

Sign-off scales the nominal extraction rules' capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and the repair did not. With the scale, the
repair's view of route-3 came much closer to sign-off's: slow setup in the
flow constraints -1.34 ns against -0.82 ns without it (sign-off -2.461 ns),
and recovery in shift -0.64 ns (sign-off -0.638 ns). A second round on
route-3's routed database, with the scale, sized 46 cells in the setup pass
(-1.34 to -0.10 ns) and 10 in the hold passes, and routed every signal net
again (42 antenna violations repaired, 0 router violations). Sign-off of
route-4:

.. code-block:: text

   fail setup/hr/slow_1p08V_125C: -0.49522 ns, u_input_stage.u_gain_step.hold_count[2] to hold_count[7];
        21 of 11462 endpoints miss, by 3.136 ns in all
   fail setup/lr/slow_1p08V_125C: -0.23955 ns, reg_req to u_register_port.core_write_data[23];
        3 of 11462 endpoints miss, by 0.3153 ns in all
   fail slew/hr/slow_1p08V_125C: 24 pins over; worst u_register_port.core_write_data[23]/D 3.031 ns
   fail capacitance/hr/slow_1p08V_125C: 43 pins over; worst u_core_control.access_wdata[29]/Q 398.3 fF

Recovery is met in every mode, hold everywhere (worst +0.037 ns at the fast
corner), and every other group passes (DRC 0, LVS, routing, gate-level runs,
power 75.2 mW, IR drop 2.51 mV). The committed ``make route-repair`` runs both
rounds with the scale, while route-4's first round (route-3's) ran without it.

Trials on route-4's database (eco-1 to eco-3)
=============================================

Each trial read route-4's routed database, ran repair passes with the
platform's extraction rules and the corner's capacitance scale (which
reproduced sign-off's route-4 figures: hr slow setup -0.50 ns,
``core_write_data[23]/D`` 3.03 ns of slew), then, where stated, routed every
signal net again and read the result the same way.

- eco-1: a repair_design pass at the slow corner found 14 slew, 12 fanout
  and 44 capacitance violations and inserted 29 buffers in 68 nets; setup
  passes with buffering allowed followed. After the routing, hr slow setup
  was -0.13 ns in the core group, but recovery was -2.03 ns: the antenna
  diodes count as fanout for the resizer, which split the reset tree's nets
  with buf_1 buffers driving up to 0.30 pF (1.9 ns of slew). The
  repair_design pass was left out, and the setup passes now repair to a
  margin of 0.15 ns, since the routing moved met paths by up to 0.13 ns.
- eco-2: a setup pass with buffering allowed stopped with RSZ-0074 after its
  first moves; the pass now goes on with sizing alone when that happens. On
  route-4's database it took hr slow setup from -0.50 to -0.13 ns (53 cells
  new or resized).

The slew and capacitance misses are addressed before routing instead:
placement's repair_design over-fixes by 20% (``SLEW_MARGIN``,
``CAP_MARGIN``) and the one on global-route parasitics by 25%, which covers
the slow corner's capacitance scale of 1.12 and the excess of routed long
nets over their estimates. The scan-out ports get port buffers in the stitch.

Recovery and removal
====================

route-1 missed recovery by 2.495 ns in hr on the FIFO write pointer's reset,
through a sg13g2_o21ai_1 at 2.04 ns of slew and a buf_1 driving 562 fF on the
detoured write nets. With the write stages, route-3 meets recovery in hr and
lr; in shift, where rst_n reaches the flops past the synchronizers, it missed
by 0.638 ns on the write stage beside the macro pins, 1.4 mm from the rst_n
pin, for 24 endpoints. route-4's second round sized that path (shift setup
pass -0.62 to +0.11 ns), and route-4 meets recovery in every mode.

Clock trees
===========

The own script on route-1 with sign-off's extraction, and on route-3:

.. list-table::
   :header-rows: 1

   * - Tree, slow corner, hr
     - route-1 insertion / skew (ns)
     - route-3 insertion / skew (ns)
   * - core
     - 2.441 / 0.369
     - 2.544 / 0.373
   * - fab_clk
     - 2.891 / 1.065
     - 1.219 / 0.129

On route-1 the register port's flops sat 1.4 mm west of the fabric pins.
``fab_cluster.tcl`` now holds every fab_clk register at the east edge during
global placement. The tree builder also moved the fab_clk scan mux to the
middle of the two FIFO read clock pins and put their latency buffers on a
straight line across the north inner row (grt-4: the mux at (1,138, 801) um
instead of (1,613, 569) um); ``fab_macro_clock.tcl`` puts the mux back beside
the register tree's root and spreads those buffers along the path through
the channel's opening. Sign-off's ``clocks`` check passes on route-3, port
register skew and clock pin slew included.

Clock figures from sign-off's extraction
========================================

``make clock-report`` on the final database now reads sign-off's SPEF of each
corner (``SIGNOFF_PARASITICS``, by default ``build/signoff/full/parasitics``).
route-3, hr (lr within 0.02 ns):

.. code-block:: text

   mode  corner  tree     from        sinks  min ns  max insertion ns  skew ns
   hr    slow    core     adc_hr_clk  5122   2.170   2.544             0.373
   hr    slow    fab_clk  fab_clk     378    1.090   1.219             0.129
   hr    typ     core     adc_hr_clk  5122   1.371   1.669             0.297
   hr    typ     fab_clk  fab_clk     378    0.679   0.772             0.093
   hr    fast    core     adc_hr_clk  5122   0.916   1.167             0.251
   hr    fast    fab_clk  fab_clk     378    0.447   0.525             0.077

Gate-level runs, power and IR drop
==================================

With ``scan_out`` gated by ``scan_mode`` in the stitch, route-3's gate-level
runs pass, and so do power (75.2 mW on the HR workload, activity from a run
without cell delays) and static IR drop (VDD 2.50 mV, 0.21%; VSS 2.25 mV,
0.19%; limit 3%), fed at the 276 VDD and 253 VSS crossings with the assumed
TopMetal2 straps.

Mutants
=======

Three runs of signoff 1.6d on identical sources gave 25, 26 and 26 of 30, and
route-3's run 26; mutant 10 is the one that flips. ``make -C tests/equiv all``
stands in for the tool's proof: ABC dprove proves mutant 10 and survivors 1,
2 and 97 equivalent at the outputs of the units that hold them, and finds two
changes that reach the ports different. Survivors 16, 19, 95 and 108 have a
written argument in the commit that added the proofs.

Tried again on commit b59a30a (mut-1 to mut-4, ``signoff run --only
mutants``, 3 or 4 jobs each, beside a routed run): all four passed with 26 of
30 (86.7%, bar 85%) and 17 of 20 in the control draw, mutant 10 proved
equivalent each time, and signoff noted that nothing failed under the
``tool:`` row. The row is removed; the
25 of 30 seen once before stands in this record, and the row returns if a run
shows it again. The survivors left in the whole draw are 1 and 2, which the
own proofs find equivalent, and 16 and 19, which have the written arguments.

CI
==

CI runs coverage with the function checks and the equivalence proofs; the
clock tree and its report moved to ``make signoff``. A clean clone with an
empty HOME passed 17 of 17 checks in 33 minutes on 4 cores, with a routed
run beside it (commit a58798e).

Record
======

``runs/signoff.csv`` was written by ``signoff run --record`` on trial
eco-cap-1's database (SIGNOFF PASS, 30 groups passed, record not compared
while it was written); route-8's run then compared its figures with it and
passed the record group, 19 of 19.

route-5: release run rel-3
==========================

``make signoff`` from a clean checkout of 6f58217 (placement and global-route
margins, buffering setup passes with the sizing fallback, setup margin 0.15
ns). Global routing placed 58 buffers on 22 slew and 41 capacitance misses
with the margins, and ended with zero overflow. Both routed repair rounds met
every pass on their own extraction, and each routing moved slack again
(round 1 after routing: -1.40 ns hr slow on ``fifo_data[29]``). Sign-off:

.. code-block:: text

   fail setup/hr/slow_1p08V_125C: -0.75278 ns, rec_ready to u_record_fifo.rec_data[21]; 20 of 11462 endpoints miss
   fail hold/hr/fast_1p32V_m40C: -0.13445 ns, u_core_control.access_address[2] to the template macro's A_ADDR[2]; 11 miss
   fail slew/hr/slow_1p08V_125C: 16 pins over; worst place14790/A 2.95 ns
   fail capacitance/hr/slow_1p08V_125C: 25 pins over; worst u_second_pass.raw_pair_data[35]/Q 455.8 fF
   fail port_buffers: 8 ports, scan_out[0] to scan_out[7]

Every other group passed (DRC, LVS, routing, antennas, grid, gate-level
runs, clocks, power 75.4 mW, IR 2.76 mV, mutants 26 of 30). The own clock
report missed (core tree 2.772 ns, 0.658 ns at the slow corner). The scan_out
buffers were removed by global placement's ``remove_buffers``; making them
dont_touch in the stitch is the fix, left out of the scripts until a flow run has tried it.

Trials on route-5's databases (place-s1 to rr-2)
================================================

- place-s1: the scan_out port buffers made dont_touch in the stitch. Setting
  the flag before connecting them stopped the stitch with ODB-0369; set after,
  ``make place`` kept all eight, and port buffering left them as they were
  (RSZ-0084).
- cts-s1, cts-s2: in route-5 two buf_16 leaves drove the seven core-clock
  SRAM pins, three or four each over up to 1 mm (A_CLK slew 0.534 ns at the
  typical corner). A macro cluster size of 1 in the tree builder's arguments
  left the two leaves unchanged; ``macro_clock_split.tcl`` now gives each
  further pin a buf_16 of its own beside the leaf (five in ``make cts``).
- The path from ``rec_ready`` to ``rec_data[21]``, route-5's worst, was at
  +1.11 ns in the second round's last pass and -0.75 ns after the routing:
  place14069's output net (seven loads over 530 um) had no wires in the
  passes, was estimated from placement at 33 fF, and was routed at 277 fF.
  The passes now estimate such nets from their global routes.
- drt-1: incremental detailed routing of route-5's second-round passes, with
  the wires of the changed nets and of the 2,507 nets whose wires have
  extension points removed (those gave DRT-1010, non-orthogonal wire, when
  kept), after an incremental global route: 642,114 violations in the first
  iteration, mostly shorts on Metal3 to Metal5. Stopped.
- drt-2: the same on rr-1's routed database, straight from its routing
  stage, with 2,398 extension-point nets and three others removed: no
  violation after the first iteration.
- drt-3: drt-1 again with the round's input guides restored and no global
  route: the same 642,114 violations.
- drt-4: drt-2's database extracted and written first: 178,967 violations
  at 30% of the first iteration. Extraction rewrites the wires in the database
  that it runs on, and every pass had written its database after extracting.
- kg-1: route-5's second-round passes with every signal net routed again
  from the stored guides, read with the flow's extraction: hr slow -0.48 ns
  (``u_gain_step.hold_count``), lr -0.04 ns, fast hold +0.05 ns. Other paths
  than in route-5's sign-off failed, so routing every net again moves slack
  whatever the guides.
- rr-1: one round of 8535c9c's passes (a slew and capacitance pass with the
  antenna diodes disconnected, the changed nets estimated from global routes,
  a second setup pass) on route-5's round-1 database, every net routed again:
  hr and lr slow -0.71 ns, fast hold -0.33 ns on the record FIFO's macro pins,
  whose A_CLK came from a shared leaf with 0.49 ns of slew.
- rr-2: the same round with each pass's extraction in a session of its own
  (``route_extract.tcl``) and incremental routing of the 3,377 changed and
  extension-point nets, with every other net kept on its wires and guides:
  hr slow -0.24 ns, lr -0.06 ns, fast hold +0.05 ns, 0 router violations and
  0 antenna violations; the routing stage took 20 minutes instead of about
  45. Its first pass read parasitics with the antenna diodes still connected,
  which the committed extraction leaves out for that pass.

route-6: run rel-4
==================

``make signoff`` from a clean checkout of 8535c9c (scan_out buffers
dont_touch, one clock leaf for each SRAM, the routed passes of rr-1, every net
routed again after each round). Excerpts are in route6.rst. Sign-off:
setup -0.166 ns in hr and lr at the slow corner (one endpoint, ``reg_req`` to
``request_active``), hold -0.017 ns at the fast corner (one endpoint, the
template macro's A_REN), 2 slew and 3 capacitance pins over at the slow corner
(worst A_DIN[43] of ``u_raw_b`` at 1.271 ns and place14777/X at 364.1 fF), and
port buffers, macro clock slew, recovery, DRC, LVS, antennas, routing,
clocks, gate-level runs and power (75.3 mW) all met. The grid group failed and
ir could not count: global_connect skips dont_touch cells (ODB-0383), so the
eight scan_out buffers' supply pins were on no net. Commit 59dd941 connects
them after routing; on route-6's final database that left no supply pin on no
net. The own clock report met its limits (core 2.532 ns of insertion and 0.374
ns of skew at the slow corner), and the timed mode-switch test still misses
(shortest low phase 3.560 ns at ``scan_clock_observe`` at the slow corner).

route-7: release run rel-5
==========================

``make signoff`` in a clean clone of 59dd941, with the stages up to the first
detailed routing taken from rel-4, whose inputs are the same in both commits.
The routed repair ran with each pass's extraction in a session of its own and
incremental routing: round 1 went from -1.70 ns (hr slow, flow constraints) to
-0.33 ns after its routing, round 2 routed 2,466 nets and kept 48,731, and the
routed repair took about 40 minutes in all. Excerpts are in route7.rst.
Sign-off: setup +0.051 ns and hold +0.062 ns in every mode and corner,
recovery and removal met, one capacitance pin over at the slow corner
(``u_record_fifo.mouth_data[26]``, 317.2 fF against 300 fF), grid and IR drop
met (0.40% on VDD, 0.19% on VSS), every other group passed except record and
rebuilt (route-5's models in that checkout; route-7's are now committed and
pass). The own checks pass except the timed mode switch (shortest low phase
3.568 ns at ``scan_clock_observe`` at the slow corner, 3.555 ns at the fast
corner).

Trial eco-cap-1: capacitance ECO on route-7's database
======================================================

route-7's last electrical miss, ``u_record_fifo.mouth_data[26]`` at 317.2 fF
against 300 fF, sat on a net that the second round's repair_design pass had
measured at 296 fF of wire with the antenna diodes disconnected, over its 25%
margin; the pass left it as it was, and why is not traced. Commit 9282d8e adds
a stage after the two rounds (``route_eco.tcl``): on the flow's slow
extraction of the routed database, with the diodes connected, every driver
within 10% of its Liberty capacitance limit gets the next drive strength of
its function, only the swapped cells are legalized, and their nets are routed
again with every other wire kept.

On route-7's routed database the extraction put ``mouth_data[26]`` at
317.2 fF, as sign-off's had, and found two more drivers within the margin:

.. code-block:: text

   route_eco: place14776/X (sg13g2_buf_1) 270.7 fF, limit 300.0 fF -> sg13g2_buf_2
   route_eco: u_record_fifo.mouth_data\[26\]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 317.2 fF, limit 300.0 fF -> sg13g2_sdfrbpq_2
   route_eco: u_second_pass.filter_pair_data\[48\]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 276.7 fF, limit 300.0 fF -> sg13g2_sdfrbpq_2
   route_eco: 46017 driver pins checked, 3 to swap, CAP_MARGIN 10%
   route_eco: 3 cells swapped, 14 nets to route again

The routing stage routed the 14 nets and the 2,398 nets with extension
points, kept 48,785, and ended with 0 violations. Fill, GDS, sign-off's
extraction, the hand-off views and a whole ``signoff run`` followed (commit
9282d8e, in a copy of rel-5's build). Every slew and capacitance limit was
met in every mode and corner; setup +0.038 ns (hr, slow) and hold +0.061 ns
(fast). The verdict was SIGNOFF FAIL only on the electrical row that no
longer had a miss under it, on rebuilt (route-7's models against the new
ones), and record open. The models in ``views/`` are eco-cap-1's from commit
c485480.

Reset arcs in the timed mode-switch SDF
=======================================

One slow-corner seed of the timed mode-switch test has reported
``afe_gain_step`` not low at 4.919 ns, during ``rst_n``, since route-5. A
trace on route-7's netlist found ``rst_n`` falling at 2.115 ns, the checked
ADC clock edge at 4.919 ns, and the output unknown from time 0 until 7.077 ns,
when the reset reached it through the core reset synchronizer's reset pin, its
output gate and an eight-stage reset buffer tree. OpenSTA puts that path at
6.065 ns at the slow corner and 2.346 ns at the fast corner without the SDC's
derates (6.49 ns at the slow corner with them, route-7 and route-8), with sign-off's
extraction. The output is cleared asynchronously, as the RTL describes; the
bench checks it from the instant ``rst_n`` falls and allows the reset no
propagation time. The miss stays listed.

The same trace found every reset arc of the SDF at zero delay, so the timed
runs saw the reset 1.1 ns sooner than OpenSTA does. Commit 56d1499 writes the
reset and set arcs with their delays and stops when one is zero or none is
present; the check failed on route-7's database with the old setting (5,501
of 5,501 arcs at zero) and passes with the new one.

route-8: release run rel-7
==========================

``make signoff`` in a clean clone of 9282d8e with an empty HOME, every stage
from synthesis on, in 3 hours 7 minutes beside other runs; before the sign-off
steps, the checkout was moved to 32ce22a (views, pending rows, record, the
SDF writer), with no layout input changed. The databases equal route-7's up to
the end of the second round of the routed repair, and the ECO's output equals
eco-cap-1's. Excerpts are in route8.rst. Sign-off: SIGNOFF PASS, 31 groups
passed (record among them); setup +0.038 ns (hr) and +0.095 ns (lr) at the
slow corner, hold +0.061 ns at the fast corner, every slew and capacitance
limit met, IR drop 0.40% on VDD and 0.19% on VSS, 75.26 mW. The own checks
pass except the timed mode switch, whose figures are eco-cap-1's: low phase
3.568 ns (slow) and 3.555 ns (fast) at ``scan_clock_observe``, and the
``afe_gain_step`` report of one slow-corner seed, now with the reset arcs in
the SDF.
