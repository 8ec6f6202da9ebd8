=====================
Routing and sign-off
=====================

route-1: first routed layout
============================

The flow of commit 2f14ed9 with 40 congestion iterations: global routing without
overflow, detailed routing in 20 iterations down to 0 violations (15,158 after the
first), 137 antenna diodes, fill and GDS, 30 minutes on 8 threads. ``signoff run``
on it (all groups, ``-j 6``, 40 minutes):

.. code-block:: text

   PASS  antenna, placement, equiv, crossings, bench, coverage, grid, parasitics, corners,
         constrained, exceptions, macros, rtl, mutants, drc, structure, size, design, lock
   FAIL  routing      fail shorts: 1 shorts: VDD to VSS on Metal5 at 61.000 128.620 um
   FAIL  lvs          fail shorts: 1 shorts: VDD [FILLER_1_3589/VDD (1732.80, 17.01)] with VSS
   FAIL  gatesim      BENCH FAIL ... first: scan_out 0x08 with scan_mode low
   FAIL  electrical   slew/hr/slow_1p08V_125C: 163 pins over; worst u_record_builder.fifo_data[16]/D 6.949 ns
                      capacitance/hr/slow_1p08V_125C: 105 pins over; worst fifo_data[4]/Q 564.5 fF (at most 300)
   FAIL  slack        setup/hr/slow: -4.3752 ns, u_record_fifo.write_pointer[2]/Q to write_gray[4]/D
                      hold/hr/fast: -0.39062 ns, staged_start_threshold[27]/Q to staged_cfar_scale[4]/SCD
   FAIL  clocks       port_skew/hr/slow/fab_clk: 0.66332 ns (at most 0.5)
   FAIL  sdc          input_delay/hr: scan_in[*] against the mean clock arrival
   ERROR power, ir    the workload fails on the final netlist (scan_out)

.. list-table:: Figures of route-1
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells, all cells at synthesis
     - 38,532, 48,697
   * - placed cells, cell area, utilization
     - 48,169, 757,599 um2, 66.1%
   * - wire length, vias
     - 3,334,968 um, 367,366
   * - router violations, DRC violations
     - 0, 0
   * - setup slack hr slow, typ, fast (ns)
     - -4.375, +0.326, +2.173
   * - hold slack hr slow, typ, fast (ns)
     - -0.238, -0.362, -0.391

Causes and fixes, each in the next run:

* The VDD/VSS short: every Metal5 strap began 0.11 um below a Metal1 rail, so the
  rail's stacked vias to TopMetal1 touched the other net's strap (626 VDD stacks).
  The strap offset moves by 1 um, which puts each strap 0.89 um clear of the rails.
  The LVS short is the same fault.
* scan_out toggled with scan_mode low, against the interface; the stitch now gates
  each scan_out with scan_mode.
* The slew and capacitance misses, and the setup misses behind them, are on nets of
  the record FIFO's pins, which detour round the north inner row while placement
  estimated a straight line. repair_design now also runs on global-route
  parasitics.
* The scan ports' project budget in hr and lr now says that the SDC times them
  against the pin.
* Not addressed yet: the hold misses on fab_clk scan paths after routing (72
  endpoints at the fast corner) and the fab_clk port-register skew of 0.66 ns.

Own scripts on route-1
======================

* ``make clock-report`` with the flow's SPEF (one extraction for every corner):
  core tree 2.016 to 2.372 ns at the slow corner (skew 0.356 ns), pass;
  ``fab_clk`` 1.743 to 2.722 ns (skew 0.979 ns), over both limits at the slow
  corner and over the skew limit at typical and fast. The earliest and latest
  ``fab_clk`` sinks are register-port flops within 50 um of each other; the late
  branch passes ``clkbuf_3_5__f_fab_clk_root_regs`` at 0.771 ns, a long wire.
* ``make utilization``: 56.01% at the floorplan, 66.15% final.
* ``make -C tests/scan all NETLIST=.../6_final.v``: ``SCAN PASS: chain lengths
  662 662 662 662 662 657 662 662``, and the three broken netlists fail.

route-2: the current scripts
============================

With the grid fix, the scan-out gates and repair on global-route parasitics,
global routing ended with an overflow of 54 (Metal3 11, Metal5 43) after 40
congestion iterations and eight clock nets stripped of their non-default rule,
and the flow's incremental route after power recovery stopped on it
(``GRT-0116``). The congestion iterations are raised to 100 for the next run.

route-1 with the current constraints
====================================

``signoff run --only sdc,slack,clocks`` on route-1 after the scan ports in hr and
lr were budgeted from the core clock's mean arrival: sdc passes (35 of 35); slack
and clocks keep route-1's misses, plus a setup miss at the typical corner from
``scan_in[2]`` to ``u_core_control.cfar_scale[5]`` (-0.284 ns), whose hold delay was
sized for the old budget against the pin.
