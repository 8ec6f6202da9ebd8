==============================
route-6: excerpts of run rel-4
==============================

``make signoff`` from a clean checkout of 8535c9c, in a clean clone with an
empty HOME, 8 threads.
The excerpts below are copied from that run's reports; the paths are relative
to its build folder.

Sign-off verdict
================

From ``signoff/full.txt``:

.. code-block:: text

   SIGNOFF FAIL purcell_edp (not signed off): 25 passed; failed: grid, ir, rebuilt; open: slack, electrical, record
   fail setup/hr/slow_1p08V_125C: -0.16628 ns, reg_req to u_register_port.request_active; 1 of 11462 endpoints miss
   fail setup/lr/slow_1p08V_125C: -0.16628 ns, the same path
   fail hold/hr/fast_1p32V_m40C: -0.017034 ns, u_core_control.access_write to u_template_store.u_memory.u_macro/A_REN; 1 of 11427 endpoints miss
   fail slew/hr/slow_1p08V_125C: 2 pins over; worst u_shot_buffers.u_raw_b.u_macro/A_DIN[43] 1.271 ns (at most 0.5952)
   fail capacitance/hr/slow_1p08V_125C: 3 pins over; worst place14777/X 364.1 fF (at most 300)
   fail pins: 16 supply pins are on no net of their kind: scan_out_buffer_7/VDD, scan_out_buffer_7/VSS, ...
   error run: the current of scan_out_buffer_7, scan_out_buffer_6, scan_out_buffer_5 and 5 more cannot be counted
   figures: cell_area_um2=7.751e+05 wire_length_um=3.5528e+06 power_mw=75.279 setup_slack_ns=-0.16628 hold_slack_ns=-0.017034

The rebuilt group compared route-5's committed timing models with route-6's;
with route-6's models committed, ``signoff run --only rebuilt`` on route-6
passes 7 of 7.

Worst setup path
================

From ``signoff/full/timing/hr/slow_1p08V_125C/setup.rpt`` (clock tree lines
left out). The request decode fans out through six buf_1 placement buffers,
and the last gate drives 122 fF.

.. code-block:: text

   Startpoint: reg_req (input port clocked by fab_clk)
   Endpoint: u_register_port.request_active$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by fab_clk)
   Fanout       Cap      Slew     Delay      Time   Description
                              6.0000    7.0997 v input external delay
        1   23.8891    0.0507    0.0282    7.1280 v reg_req (in)
        1   24.2998    0.1616    0.7507    7.8787 v hold18441/X (sg13g2_dlygate4sd3_1)
        1   29.2409    0.1592    0.2690    8.1477 v input1459/X (sg13g2_buf_1)
        1    6.6955    0.0757    0.7189    8.8666 v hold18442/X (sg13g2_dlygate4sd3_1)
        7   62.8531    0.4373    0.3623    9.2289 ^ _77916_/Y (sg13g2_nand3b_1)
        8   87.5946    0.5567    0.6324    9.8613 ^ place16026/X (sg13g2_buf_1)
        8  102.7261    0.6509    0.7251   10.5865 ^ place16025/X (sg13g2_buf_1)
        4   32.4002    0.2159    0.4283   11.0148 ^ place16024/X (sg13g2_buf_1)
        7   54.7470    0.3524    0.4189   11.4337 ^ place16023/X (sg13g2_buf_1)
        8   49.9142    0.3227    0.4390   11.8727 ^ place16022/X (sg13g2_buf_1)
        8   56.7013    0.3645    0.4614   12.3340 ^ place16021/X (sg13g2_buf_1)
        2  121.8494    1.1704    1.0960   13.4301 v _77927_/Y (sg13g2_o21ai_1)
                       1.1720    0.0380   13.4681 v u_register_port.request_active$_DFFE_PN0P_/D
                                          13.3018   data required time
                                         -13.4681   data arrival time
                                          -0.1663   slack (VIOLATED)

Worst hold path
===============

From ``signoff/full/timing/hr/fast_1p32V_m40C/hold.rpt`` (clock tree lines
left out):

.. code-block:: text

   Startpoint: u_core_control.access_write$_DFFE_PN0P_ (clocked by core)
   Endpoint: u_template_store.u_memory.u_macro (A_REN)
                       0.0171    0.0023    0.8926 ^ u_core_control.access_write$_DFFE_PN0P_/CLK
        5   29.6711    0.0851    0.1698    1.0625 ^ u_core_control.access_write$_DFFE_PN0P_/Q
        1    3.5399    0.0366    0.0568    1.1192 v _75465_/Y (sg13g2_o21ai_1)
        1   38.8448    0.0862    0.0958    1.2150 v place13023/X (sg13g2_buf_1)
                       0.1153    0.0039    1.2189 v u_template_store.u_memory.u_macro/A_REN
                                          -0.0170   slack (VIOLATED)

Congestion
==========

From ``flow/logs/ihp-sg13g2/purcell_edp/base/5_1_grt.log``; the repair after
global routing then placed 38 buffers on 14 slew and 27 capacitance misses.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131909         76273           57.82%             0 /  0 /  0
   Metal3          231093        148326           64.18%             0 /  0 /  0
   Metal4          324952         98102           30.19%             0 /  0 /  0
   Metal5          394001        161720           41.05%             0 /  0 /  0
   Total          1081955        484421           44.77%             0 /  0 /  0

The routed repair rounds routed every signal net again (457 and 150 nets
changed by the passes of rounds 1 and 2), each with 0 router violations.

Utilization
===========

From ``own_utilization.log``:

.. code-block:: text

   PASS utilization at floorplan: 56.50% ((cells 563547 + macros 571083) / core 2008182 um2), planned 56%
   PASS utilization final: 67.04% ((cells 775103 + macros 571083) / core 2008182 um2), ceiling 80%

Clock insertion and skew
========================

From ``clock_report/report/clock_report.txt`` (sign-off's extraction of each
corner, late arrival of the rising edge at each sink):

.. code-block:: text

   mode  corner  tree     from        sinks  min ns  max insertion ns  skew ns  limits ns  verdict
   hr    slow    core     adc_hr_clk  5122   2.158   2.532             0.374    2.7 / 0.6  PASS
   hr    slow    fab_clk  fab_clk     378    1.084   1.220             0.137    2.7 / 0.6  PASS
   hr    typ     core     adc_hr_clk  5122   1.366   1.642             0.277    2.7 / 0.6  PASS
   hr    fast    core     adc_hr_clk  5122   0.916   1.131             0.215    2.7 / 0.6  PASS
   lr    slow    core     adc_lr_clk  5122   2.138   2.512             0.374    2.7 / 0.6  PASS
   lr    fast    fab_clk  fab_clk     378    0.448   0.527             0.080    2.7 / 0.6  PASS
