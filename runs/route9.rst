===========================================
route-9: antenna diodes at the SRAMs (r9)
===========================================

Route-9 is route-8's flow with antenna diodes at the SRAMs and final passes on
the routed design. Synthesis, floorplan, placement, the tree and its repair are
route-8's steps on unchanged inputs.

Run r9 built it with ``make layout`` in the working checkout (not a clean
clone), on an empty build folder, at 8 threads: the stages up to the diodes'
routed pass at e639fd7 (1 hour 55 minutes from synthesis to a GDS), the final
passes and the finish at 69d1e8f (17 minutes). Its sign-off steps ran in the same
checkout, as listed under Sign-off. Run r9-a is the same build before the
final passes, whose sign-off missed (section Final passes).
Paths below are relative to the build folder.

Antenna diodes
==============

``flow/scripts/macro_diodes.tcl`` runs on the repaired tree
(``4_3_macro_diodes.odb``) and again on the routed and repaired design. It
puts an ``sg13g2_antennanp`` beside each SRAM input and beside each cell input
that an SRAM output drives, and legalizes them with every other cell held.

.. code-block:: text

   4_3 (before global routing)
   macro_diodes: 2278 pins to protect, 2278 diodes added, 0 moved to their pin's new net, 0 kept
   macro_diodes: 2278 diodes in all, farthest from its pin 229.1 um (Manhattan, u_shot_buffers.u_raw_b.u_macro/A_DIN[47])
   5_2 diodes (after the rounds and the capacitance ECO)
   macro_diodes: 2277 pins to protect, 43 diodes added, 14 moved to their pin's new net, 2220 kept
   macro_diodes: 2321 diodes in all, farthest from its pin 227.6 um (Manhattan, u_shot_buffers.u_raw_b.u_macro/A_BIST_DIN[47])
   macro_diodes: 71 nets to route again
   5_2 final (after the final passes)
   macro_diodes: 2277 pins to protect, 0 diodes added, 0 moved to their pin's new net, 2277 kept

Of the 1,894 SRAM inputs, 828 have their diode within 30 um (Manhattan,
centre to centre; the pin edge's placement halo is 20 um deep), 819 within 30
to 50 um, 186 within 50 to 100 um and 61 farther (227.6 um at most, along the
raw and filter buffers' pin edges, where the rows outside the halo are full).
The 383 cell inputs on SRAM output nets have theirs within 30 um but for 25.
44 diodes stay on the nets of cell inputs that the repair moved off SRAM
output nets. The final database has 51,140 cells (fill aside), 2,554 of them
diodes: 2,321 of this script and 233 of the router's antenna repair.

Global and detailed routing
===========================

From ``flow/logs/ihp-sg13g2/purcell_edp/base/5_1_grt.log`` (route-8 in
brackets):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131909         77353           58.64%             0 /  0 /  0    (57.82%)
   Metal3          231093        149340           64.62%             0 /  0 /  0    (64.18%)
   Metal4          324952         99698           30.68%             0 /  0 /  0    (30.19%)
   Metal5          394001        165496           42.00%             0 /  0 /  0    (41.05%)

The detailed router ended with 0 violations; its antenna repair found 96 nets
and inserted 166 diodes, then 6 and 9, then none.

Strict antenna check
====================

``make antenna-strict`` (``flow/antenna.mk``): the kit's antenna deck,
written at run time with a diode or driver counted only from the metal that
joins it, on the GDS with the SRAMs' own wires and gates. A ratio above 200
and at most 220 stands and is listed; above 220 fails.

Probe on the router's output before the routed repair (``5_2_route.odb``,
streamed with the flow's own merge script), 10 minutes:

.. code-block:: text

   antenna: 31 rule categories in the report, 4 gates above 200 (Ant.b), 0 of them above 220, 0 items of other rules
   antenna: stands 202.8 against 200, over from Metal5, cell purcell_edp, gate (1648.46,303.205;...)   hold18498 A, net reg_wdata[15]
   antenna: stands 201.6 against 200, over from Metal4, cell purcell_edp, gate (560.425,996.2;...)     u_record_fifo.low_pins_data[12]

The final GDS (``6_final.gds``), about 15 minutes beside other runs:

.. code-block:: text

   antenna: 31 rule categories in the report, 4 gates above 200 (Ant.b), 0 of them above 220, 0 items of other rules
   antenna: stands 201.6 against 200, over from Metal4, cell purcell_edp, gate (560.425,996.2;...)     u_record_fifo.low_pins_data[12]
   antenna: stands 201.6 against 200, over from Metal4, cell purcell_edp, gate (559.54,994.73;...)    u_record_fifo.low_pins_data[12]
   antenna: stands 201.0 against 200, over from Metal4, cell purcell_edp, gate (1742.06,407.015;...)  hold18492 A, net reg_addr[0]
   antenna: stands 201.0 against 200, over from Metal4, cell purcell_edp, gate (1742.06,405.05;...)   hold18492 A, net reg_addr[0]
   antenna: PASS

No SRAM net is among them; run r9-a's GDS gave the same four.

The instances are those whose outline holds the gate, read from the final
database. ``reg_wdata[15]`` and ``reg_addr[0]`` are block inputs: no driver
joins their nets inside the block, so the whole of the block's wire counts.

``make antenna-strict-test`` (run ant-test) on four small layouts and two
spoiled reports:

.. code-block:: text

   antenna-test: over as expected (antenna: FAIL: 1 gates above 220 and 0 items of other rules)
   antenna-test: stand as expected (antenna: PASS)
   antenna-test: diode_m1 as expected (antenna: PASS)
   antenna-test: diode_m4 as expected (antenna: FAIL: 1 gates above 220 and 0 items of other rules)
   antenna-test: missing as expected (antenna: FAIL: cannot read .../missing.lyrdb: [Errno 2] No such file or directory)
   antenna-test: cut as expected (antenna: FAIL: cannot read .../cut.lyrdb: no element found: line 84, column 0)

The check was not run on route-8's GDS, which this checkout no longer builds.

Final passes
============

Run r9-a's sign-off (the same database before the final passes; ``signoff
run`` stopped after its timing groups) missed:

.. code-block:: text

   fail slew/hr/slow_1p08V_125C: 2 pins over; worst u_shot_buffers.u_raw_b.u_macro/A_DIN[45] 0.6154 ns (at most 0.5952), u_shot_buffers.u_filter_a.u_macro/A_REN 0.5987 ns (at most 0.5952)
   fail setup/hr/slow_1p08V_125C: -0.20089 ns (at least 0), u_input_stage.mode_q$_DFF_PN0_/Q to u_input_stage.u_gain_step.afe_gain_step$_DFFE_PN0P_/D; 2 of 11462 endpoints miss, by 0.3768 ns in all
   fail hold/hr/fast_1p32V_m40C: -0.013996 ns (at least 0), u_core_control.access_wdata[15]$_DFFE_PN0P_/Q to u_template_store.u_memory.u_macro/A_DIN[15]; 1 of 11427 endpoints miss, by 0.014 ns in all
   fail setup/lr/slow_1p08V_125C: -0.17591 ns (at least 0), rec_ready to u_record_fifo.rec_data[20]$_DFFE_PN0P_/D; 1 of 11462 endpoints miss, by 0.1759 ns in all
   fail recovery/shift/slow_1p08V_125C: -0.14611 ns (at least 0), rst_n to u_record_fifo.high_pins_data[9]$_DFF_PN0_/RESET_B; 8 of 5497 endpoints miss, by 1.154 ns in all

The flow's own extraction gave -0.19 ns (hr) on the database before the
diodes' routed pass and -0.20 ns after it, so the setup misses come from the
second round's routing, which routes every net with an extension point again
after the round's passes had met +0.15 ns. The slew misses are SRAM inputs
whose diodes the design passes disconnect.

The final passes (``5_2_route_final.odb``, each pass on an extraction of its
input):

.. code-block:: text

   route_repair: slow corner, purcell_edp_flow.sdc, setup    worst slack max -0.20 -> 0.13, 2 new or resized cells
   route_repair: slow corner, purcell_edp_lr.sdc, setup      worst slack max -0.16 -> 0.31, 1
   route_repair: slow corner, purcell_edp_shift.sdc, setup   worst slack max -0.15 -> 0.37, 1
   route_slew: u_shot_buffers.u_filter_a.u_macro/A_REN 0.5987 ns, limit 0.5952 ns, driver _75448_ (sg13g2_nor3_1) -> sg13g2_nor3_2
   route_slew: u_shot_buffers.u_filter_a.u_macro/A_WEN 0.5411 ns, limit 0.5952 ns, driver place12659 (sg13g2_buf_2) -> sg13g2_buf_4
   route_slew: u_shot_buffers.u_raw_b.u_macro/A_DIN[40] 0.5859 ns, limit 0.5952 ns, driver place15892 (sg13g2_buf_1) -> sg13g2_buf_2
   route_slew: u_shot_buffers.u_raw_b.u_macro/A_DIN[44] 0.5837 ns, limit 0.5952 ns, driver place16009 (sg13g2_buf_1) -> sg13g2_buf_2
   route_slew: u_shot_buffers.u_raw_b.u_macro/A_DIN[45] 0.6152 ns, limit 0.5952 ns, driver place16005 (sg13g2_buf_1) -> sg13g2_buf_2
   route_repair: fast corner, purcell_edp_flow.sdc, hold     worst slack min -0.02 -> 0.06, 4 new or resized cells
   route_final_wires: 30 nets changed by the final passes, 11 wires removed
   eco_route: 30 nets changed by the edit, 30 of them to route, 48821 kept with their wires and start guides
   eco_route: 0 of 933 clock nets with wires changed from the start

Sign-off
========

After the layout: ``make signoff-prepare`` (sign-off's extraction and
``make handoff``), ``make handoff-views`` (the six timing models changed, the
abstract did not), then ``signoff run signoff/purcell_edp.toml -D
variant=base -j 8 --record`` and, beside it, ``make own-checks``. From
``signoff/full.txt`` and ``signoff/full/report.json``
(``runs/route9_excerpts.txt`` has the group lines):

.. code-block:: text

   SIGNOFF PASS purcell_edp: 30 passed; not applicable: frozen, levels, faults, record
   setup/hr/slow_1p08V_125C 0.13463 ns, u_shot_buffers.u_raw_a.u_macro/A_DOUT[28] to u_second_pass.raw_pair_data[28]
   setup/lr/slow_1p08V_125C 0.29294 ns, reg_req to u_register_port.request_active
   setup/shift/slow_1p08V_125C 1.5436 ns, rst_n to ANTENNA_15/A
   hold/hr/fast_1p32V_m40C 0.060993 ns, u_core_control.access_wdata[9] to u_template_store.u_memory.u_macro/A_DIN[9]
   slew/hr/slow_1p08V_125C 0 pins over; worst u_shot_buffers.u_raw_b.u_macro/A_DIN[34] 0.5371 ns (at most 0.5952)
   capacitance/hr/slow_1p08V_125C 0 pins over; worst u_shot_buffers.u_filter_b.u_macro/A_DOUT[42] 62.62 fF (at most 64)
   ir drop/VDD 0.42242 % (at most 3), 5.07 mV; drop/VSS 0.19167 %, 2.3 mV
   routing opens 0 of 48851 signal nets open; rules 0 violations
   mutants 27 of 30 caught, 17 of 20
   power total 87.75 mW (hr workload, typical corner)

The record group wrote 21 figures to ``runs/signoff.csv`` in this run and
compared none; route-8's rows were replaced. A run that compares them has not
been made.

Against route-8 (rel-10): setup in hr +0.135 ns for +0.038, hold +0.061 ns
for +0.061, power 87.75 mW for 87.67, IR drop on VDD 5.07 mV for 4.86, cell
area 786,718 um2 for 773,862 (+1.7%), wire length 3.578 m for 3.536 m. The
core tree's insertion and skew at the slow corner are 2.505 and 0.324 ns
(2.506 and 0.325 on route-8), the ``fab_clk`` tree's 1.220 and 0.137 ns
(1.214 and 0.133); the final passes held every clock net's wires.

Own checks
==========

From the run's log (``make own-checks``):

.. code-block:: text

   PASS  clock-report
   PASS  clock-report-test
   PASS  utilization
   PASS  utilization-test
   PASS  scan-test
   PASS  handoff-check
   PASS  handoff-check-test
   FAIL  mode-switch-timed (build/own_mode-switch-timed.log)
   PASS  mode-switch-timed-bad
   PASS  reset-timing
   PASS  reset-timing-test
   PASS  antenna-strict
   PASS  antenna-strict-test
   PASS  fourstate
   PASS  floorplan

From ``own_mode-switch-timed.log`` (fast corner seeds 1 and 2, slow corner
seeds 1 and 2):

.. code-block:: text

   TIMED the core scan mux output: 85820 phases (1106 at switches), shortest high 3.5980 ns, low 3.5440 ns
   TIMED scan_clock_observe: 81620 phases (1100 at switches), shortest high 3.5900 ns, low 3.5520 ns
   ERROR KIND 22504 of: core clock  low phase of # ns at scan_clock_observe
   ERROR KIND 22515 of: core clock  low phase of # ns at scan_clock_observe
   TIMED the core scan mux output: 86139 phases (1106 at switches), shortest high 3.6270 ns, low 3.5150 ns
   TIMED scan_clock_observe: 81627 phases (1100 at switches), shortest high 3.5860 ns, low 3.5560 ns
   ERROR KIND 22561 of: core clock  low phase of # ns at scan_clock_observe
   ERROR KIND 22446 of: core clock  low phase of # ns at scan_clock_observe

Each run's only error kind is the low-phase check, and all 3,150 beats and
350 records arrive in each; the shortest phase at a switch equals the
shortest settled one. Route-8's figures were 3.568 ns (slow) and 3.555 ns
(fast) at ``scan_clock_observe``, 3.512 and 3.541 ns at the core scan mux
output.

``make reset-timing`` (slow corner, with the SDC's derates), against the
interface's stated times:

.. code-block:: text

   PASS  afe_gain_step: 6.525 ns at the slow corner, limit 7.2 ns
   PASS  rec_valid: 4.960 ns at the slow corner, limit 5.5 ns
   PASS  rec_data: 7.189 ns at the slow corner, limit 8.0 ns
   PASS  rec_last: 5.458 ns at the slow corner, limit 6.1 ns
   PASS  reg_ack: 3.504 ns at the slow corner, limit 3.9 ns
   PASS  reg_rdata: 5.768 ns at the slow corner, limit 6.4 ns

The fast corner: 2.575, 1.801, 2.608, 1.982, 1.249 and 2.127 ns.

Release 1.4 ECO on route-9
==========================

``make eco-layout`` (the edit and its routing on route-9's final database),
then ``make eco-signoff-prepare``, ``make eco-handoff-views`` and, side by
side, the whole run of ``signoff/purcell_edp_eco.toml --record`` in the
patched copy and ``make eco-own-checks``:

.. code-block:: text

   functional_eco: cells added 19 (12 sg13g2_nand4_1, 3 sg13g2_nor4_1, 3 sg13g2_nor2b_1, 1 sg13g2_nand2b_1)
   functional_eco: cells moved 0
   functional_eco: nets changed 74
   eco_route: 74 nets changed by the edit, 74 of them to route, 48792 kept with their wires and start guides
   eco_route: 933 clock nets held with FIXED wires
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   eco_route: 0 of 933 clock nets with wires changed from the start
   make eco-rerouted: rerouted changed 74, clock 0, neighbour 31, total 105

The three diodes sit on ``net15050`` (the B_N input of
``eco_skipped_count_increment``) and on the outputs of
``eco_skipped_count_nibble_3`` and ``eco_dropped_count_nibble_1``.

Sign-off of the ECO (``build/signoff/full.txt`` in the copy):

.. code-block:: text

   SIGNOFF FAIL purcell_edp_eco (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record
   FAIL  goals        8 of 10 items passed, 0 s
           fail cells_added/min: 19 (at least 22)
           fail nets_rerouted: 102 (at most 93)
   PASS  frozen       6 of 6 items passed (ports, pins, pin_order, outline, clock_tree, placement: 0 changes)
   setup/hr/slow_1p08V_125C 0.13463 ns; setup/lr/slow_1p08V_125C 0.29229 ns; hold/hr/fast_1p32V_m40C 0.060828 ns
   mutants 26 of 30 caught (1 proved equivalent, 1 set aside), 17 of 20
   ir drop/VDD 0.4225 %, 5.07 mV; power 87.75 mW

That run read a configuration whose cells_added goal had been set to 22, on
the belief that sign-off would count the router's three diodes; it counts 19,
and the configuration is back at 19. A run of the frozen and goals groups
alone with the committed configuration (``--only frozen,goals``) passed
cells_added and failed nets_rerouted at 102 again; its other goals need the
whole run's figures and reported none. The nets_rerouted goal, 74 changed
nets and one neighbour for each of the 19 new cells, is left as it is, and
the miss stands in ``signoff/pending``. On route-8 the same edit rerouted 91
nets (74 and 17 neighbours). Sign-off's count (102) and ``make
eco-rerouted``'s (105) differ by 3; the cause is not traced.

Own checks on the ECO (``make eco-own-checks``, in the copy on the ECO's
results):

.. code-block:: text

   PASS  clock-report
   PASS  clock-report-test
   PASS  utilization
   PASS  utilization-test
   PASS  scan-test
   PASS  handoff-check
   PASS  handoff-check-test
   FAIL  mode-switch-timed (build/own_mode-switch-timed.log)
   PASS  mode-switch-timed-bad
   PASS  reset-timing
   PASS  reset-timing-test
   PASS  antenna-strict
   PASS  antenna-strict-test
   PASS  fourstate
   PASS  floorplan
   PASS  equiv-mutants

The timed runs give route-9's figures and error counts exactly (22,504,
22,515, 22,561 and 22,446), the low-phase check alone. Reset propagation at
the slow corner: 6.523, 4.960, 7.189, 5.457, 3.504 and 5.769 ns. The strict
antenna check on the ECO's GDS lists the same four gates as on route-9, none
above 220. The mutant equivalence proofs of ``tests/equiv`` on the patched
copy pass (``PASS  equiv-mutants``, 8 of 8).
