=====================
Clock tree and repair
=====================

All figures are at the slow corner with placement parasitics unless stated, from
``flow/scripts/clock_report.py`` (insertion from the ADC or ``fab_clk`` pin to every
sink) and single-corner ``report_checks`` sessions.

cts-1: buffer distance of 100 um
================================

The first tree used ``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100``, with the
clock muxes already moved to the centroid of their sinks.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 5302
   [INFO CTS-0100]  Leaf buffers 748
   [INFO CTS-0102]  Path depth 12 - 13

   mode  corner  tree     sinks  min ns  max insertion ns  skew ns  verdict
   hr    slow    core     4957   3.026   3.350             0.324    FAIL
   hr    slow    fab_clk  378    1.939   2.738             0.799    FAIL

The expanded clock path showed 1.40 ns from ``adc_hr_clk`` to the scan mux output
(against 1.2 ns planned) and 1.95 ns below it: the H-tree put a ``sg13g2_buf_16``
every 100 um of trunk, 13 levels of about 0.1 ns each. The ADC-domain reset
synchronizers had been placed 800 um east of the mux, so the trunk from the west
pin also branched across the core.

Trials on the same placement (one session each, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Core insertion (ns)
     - fab_clk insertion (ns)
   * - distance 200 um
     - 2.38 to 2.98
     - 1.50 to 2.46
   * - distance 300 um
     - 2.25 to 2.83
     - 1.48 to 2.36
   * - no distance, clusters of 100 um
     - 2.17 to 2.76
     - 1.46 to 2.38
   * - no distance, clusters of 60 um
     - 2.27 to 2.66
     - 1.60 to 2.15

cts-2: clusters of 60 um, no buffer distance
============================================

``CTS_CLUSTER_DIAMETER = 60`` without a buffer distance, and the ADC-domain flops
(enable chains and their reset synchronizers) moved to the mux with the clock gates
(``clock_mux_place.tcl``). The trunk from the pin to the scan mux output fell to
1.16 to 1.29 ns, and the tree has 4 or 5 buffers to a sink, fanout 8 at most.

.. code-block:: text

   mode  corner  tree     from        sinks  min ns  max insertion ns  skew ns  verdict
   hr    slow    core     adc_hr_clk  4957   2.368   2.644             0.276    PASS
   hr    slow    fab_clk  fab_clk     378    1.792   2.074             0.282    PASS
   lr    slow    core     adc_lr_clk  4957   2.316   2.592             0.276    PASS
   hr    fast    core     adc_hr_clk  4957   1.237   1.458             0.221    PASS

Mode shift, the first time it was timed after a tree, showed three faults of the flow:

* ``scan_clk`` had no trunk: the port buffer drove both scan muxes, and the tree
  builder skips a net that already has a buffer (``CTS-0105``). The scan clock arrived
  1.53 to 1.69 ns at the core mux.
* ``scan_enable`` reached 5,293 pins unbuffered (``GRT-0281``), because placement held
  it constant by case analysis.
* Hold against ``scan_clk`` at the pin: ``scan_in[6]`` to its first flop -1.97 ns,
  fabric inputs -2.3 ns, and the FIFO Gray synchronizers -0.18 ns, since in shift both
  trees run on one clock.

Fixes: ``pre_cts.tcl`` removes the port buffer and runs ``repair_design`` with
``scan_enable`` free; mode shift holds ``scan_enable`` high; the flow's constraints time
inputs' hold against the pin and keep 0.5 ns on the core/``fab_clk`` crossings; every
``scan_in`` is budgeted on the core clock, because every chain starts on core flops.
The hr setup that this hold delay cost on ``rec_ready`` (-1.20 ns into ``read_gray``)
was a nine-bit ripple increment behind ``rec_ready``, fixed in the RTL.

Repair one corner at a time
===========================

With the slow and fast Liberty loaded together, the flow's repair after the tree
reported hold down to -2.32 ns and stopped (``RSZ-0064``) after about 800 buffers, while
sessions with one corner found no hold miss at all: the core clock's generated latency
mixes the two corners. ``cts_repair.tcl`` therefore repairs in seven passes of one
corner and one mode each, and the flow's repair after global routing is off.

.. code-block:: text

   cts_repair: fast corner, purcell_edp_shift.sdc, hold   worst slack min -1.17 -> 0.08
   cts_repair: slow corner, purcell_edp_shift.sdc, hold   worst slack min  0.05 -> 0.08
   cts_repair: fast corner, purcell_edp_flow.sdc, hold    worst slack min -0.32 -> 0.08
   cts_repair: slow corner, purcell_edp_flow.sdc, setup   worst slack max -0.13 -> 0.04
   cts_repair: slow corner, purcell_edp_lr.sdc, setup     worst slack max -0.05 -> 0.08
   cts_repair: slow corner, purcell_edp_shift.sdc, setup  worst slack max -0.21 -> 0.16
   cts_repair: fast corner, purcell_edp_shift.sdc, hold   worst slack min  0.08

After the passes, ``report_checks`` in hr, lr and shift at the slow and fast corners
found no setup or hold miss (worst hold slack 0.08 ns in each). These are placement
parasitics; the routed figures are in the run table.
