======================================
route-8: excerpts of release run rel-7
======================================

``make signoff`` in a clean clone of 9282d8e with an empty HOME, 8 threads,
every stage from synthesis on. Before the sign-off steps read them, the
checkout was moved to 32ce22a (timing models in ``views/``, equal to the ones
that this run built; ``signoff/pending``; ``runs/signoff.csv``; the timed
test's SDF writer); no layout input changed. The excerpts are copied from the
run's reports; the paths are relative to its build folder.

The routed databases equal route-7's bit for bit up to the second round of
the routed repair (``5_2_round1.odb`` and ``5_2_round2.odb`` against rel-5's,
same SHA-1), and the ECO's output equals trial eco-cap-1's.

Sign-off verdict
================

From ``signoff/full.txt`` and ``signoff/full/report.json``:

.. code-block:: text

   SIGNOFF PASS purcell_edp: 31 passed; not applicable: frozen, levels, faults
   setup/hr/slow_1p08V_125C 0.03846 ns, u_input_stage.u_gain_step.hold_count[2] to hold_count[2]
   setup/lr/slow_1p08V_125C 0.09484 ns, rec_ready to u_record_fifo.rec_data[11]
   setup/shift/slow_1p08V_125C 4.5042 ns, u_clock_reset.u_lr_enable_sync.data_out to u_hr_enable_sync.sync_stage1
   hold/hr/fast_1p32V_m40C 0.0612 ns, u_cfar.c_sample[6] to u_shot_buffers.u_raw_b.u_macro/A_DIN[6]
   hold/shift/fast_1p32V_m40C 0.061192 ns, u_cfar.c_sample[6] to u_shot_buffers.u_raw_b.u_macro/A_DIN[6]
   slew/hr/slow_1p08V_125C 0 pins over; worst u_template_store.u_memory.u_macro/A_MEN 0.5002 ns (at most 0.5952)
   capacitance/hr/slow_1p08V_125C 0 pins over; worst u_shot_buffers.u_raw_b.u_macro/A_DOUT[3] 63.94 fF (at most 64)
   ir drop/VDD 0.39925 % (at most 3), 4.79 mV; drop/VSS 0.19108 %, 2.29 mV
   routing opens 0 of 48799 signal nets open; rules 0 violations
   record 19 of 19 items passed
   figures: cell_area_um2=7.7386e+05 wire_length_um=3.536e+06 power_mw=75.264 setup_slack_ns=0.03846 hold_slack_ns=0.061192

Routed repair and ECO
=====================

From the run's log (``signoff.log``) and ``flow/logs/base_5_2_*.log``:

.. code-block:: text

   round 1, slow flow design: worst slack max -1.70
   round 2, slow flow design: worst slack max -0.33
   route_eco: place14776/X (sg13g2_buf_1) 270.7 fF, limit 300.0 fF -> sg13g2_buf_2
   route_eco: u_record_fifo.mouth_data\[26\]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 317.2 fF, limit 300.0 fF -> sg13g2_sdfrbpq_2
   route_eco: u_second_pass.filter_pair_data\[48\]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 276.7 fF, limit 300.0 fF -> sg13g2_sdfrbpq_2
   route_eco: 46017 driver pins checked, 3 to swap, CAP_MARGIN 10%
   route_eco: 3 cells swapped, 14 nets to route again
   route_repair_route: 8 dont_touch cells connected to the supplies, 0 supply pins on no net

Global routing
==============

From ``flow/logs/ihp-sg13g2/purcell_edp/base/5_1_grt.log``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131909         76273           57.82%             0 /  0 /  0
   Metal3          231093        148326           64.18%             0 /  0 /  0
   Metal4          324952         98102           30.19%             0 /  0 /  0
   Metal5          394001        161720           41.05%             0 /  0 /  0
   Total          1081955        484421           44.77%             0 /  0 /  0

Utilization
===========

From ``own_utilization.log``:

.. code-block:: text

   PASS utilization at floorplan: 56.50% ((cells 563547 + macros 571083) / core 2008182 um2), planned 56%
   PASS utilization final: 66.97% ((cells 773862 + macros 571083) / core 2008182 um2), ceiling 80%

Clock insertion and skew
========================

From ``clock_report/report/clock_report.txt``:

.. code-block:: text

   mode  corner  tree     from        sinks  min ns  max insertion ns  skew ns  limits ns  verdict
   hr    slow    core     adc_hr_clk  5122   2.182   2.506             0.325    2.7 / 0.6  PASS
   hr    slow    fab_clk  fab_clk     378    1.081   1.214             0.133    2.7 / 0.6  PASS
   hr    fast    core     adc_hr_clk  5122   0.931   1.131             0.200    2.7 / 0.6  PASS
   lr    slow    core     adc_lr_clk  5122   2.139   2.464             0.325    2.7 / 0.6  PASS
   lr    fast    fab_clk  fab_clk     378    0.449   0.526             0.077    2.7 / 0.6  PASS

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
   PASS  fourstate
   PASS  floorplan

From ``own_mode-switch-timed.log`` (slow corner, seed 1, and fast corner,
seed 1):

.. code-block:: text

   write_sdf: 5501 reset and set arcs, 0 of them with zero delay
   TIMED the core scan mux output: 86247 phases (1106 at switches), shortest high 3.6300 ns, low 3.5120 ns
   TIMED scan_clock_observe: 81732 phases (1100 at switches), shortest high 3.5740 ns, low 3.5680 ns
   FAIL: BENCH FAIL 22552 errors, first: afe_gain_step not low during rst_n
   TIMED the core scan mux output: 85724 phases (1106 at switches), shortest high 3.6010 ns, low 3.5410 ns
   TIMED scan_clock_observe: 81531 phases (1100 at switches), shortest high 3.5870 ns, low 3.5550 ns
