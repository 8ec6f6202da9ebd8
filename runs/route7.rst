======================================
route-7: excerpts of release run rel-5
======================================

``make signoff`` in a clean clone of 59dd941 with an empty HOME, 8 threads.
The stages up to the first detailed routing were taken from rel-4's build
(their inputs are the same in 8535c9c and 59dd941, and make found them up to
date); the routed repair, fill, GDS, hand-off views, sign-off run and own
checks ran in rel-5. The excerpts are copied from that run's reports; the paths
are relative to its build folder. Global routing, congestion and placement are
rel-4's (see route6.rst).

Sign-off verdict
================

From ``signoff/full.txt`` and ``signoff/full/report.json``:

.. code-block:: text

   SIGNOFF FAIL purcell_edp (not signed off): 27 passed; failed: slack, rebuilt; open: electrical, record
   fail capacitance/hr/slow_1p08V_125C: 1 pins over; worst u_record_fifo.mouth_data[26]$_DFF_PN0_/Q 317.2 fF (at most 300)
   fail pending/*: nothing fails under the pending row purcell_edp:slack:*: remove the row
   setup/hr/slow_1p08V_125C 0.051415 ns, u_input_stage.u_gain_step.hold_count[2] to hold_count[2]
   setup/lr/slow_1p08V_125C 0.095568 ns, rec_ready to u_record_fifo.rec_data[11]
   hold/hr/fast_1p32V_m40C 0.061547 ns, u_second_pass.raw_read_address[0] to u_shot_buffers.u_raw_b.u_macro/A_ADDR[0]
   ir 0.39933 % (at most 3), 4.79 mV (VDD); 0.19108 % (at most 3), 2.29 mV (VSS)
   figures: cell_area_um2=7.7383e+05 wire_length_um=3.5359e+06 power_mw=75.266 setup_slack_ns=0.051415 hold_slack_ns=0.061547

The rebuilt group compared route-5's committed timing models with route-7's;
with route-7's models committed, ``signoff run --only rebuilt`` on route-7
passes 7 of 7.

Routed repair
=============

From the run's log (``signoff.log``, lines of the first pass of each round
and of each routing stage):

.. code-block:: text

   round 1, slow flow design: worst slack max -1.70, worst slack min -0.06, tns max -55.22
   route_repair_route: 441 nets changed by the passes, 48349 kept with their guides, 2373 with extension points, 2814 nets to route
   round 2, slow flow design: worst slack max -0.33, worst slack min 0.06, tns max -1.56
   route_repair_route: 68 nets changed by the passes, 48731 kept with their guides, 2398 with extension points, 2466 nets to route
   route_repair_route: 8 dont_touch cells connected to the supplies, 0 supply pins on no net

Utilization
===========

From ``own_utilization.log``:

.. code-block:: text

   PASS utilization at floorplan: 56.50% ((cells 563547 + macros 571083) / core 2008182 um2), planned 56%
   PASS utilization final: 66.97% ((cells 773834 + macros 571083) / core 2008182 um2), ceiling 80%

Clock insertion and skew
========================

From ``clock_report/report/clock_report.txt``:

.. code-block:: text

   mode  corner  tree     from        sinks  min ns  max insertion ns  skew ns  limits ns  verdict
   hr    slow    core     adc_hr_clk  5122   2.181   2.506             0.325    2.7 / 0.6  PASS
   hr    slow    fab_clk  fab_clk     378    1.082   1.206             0.125    2.7 / 0.6  PASS
   hr    fast    core     adc_hr_clk  5122   0.931   1.130             0.199    2.7 / 0.6  PASS
   lr    slow    core     adc_lr_clk  5122   2.139   2.464             0.325    2.7 / 0.6  PASS
   lr    fast    fab_clk  fab_clk     378    0.450   0.520             0.070    2.7 / 0.6  PASS
