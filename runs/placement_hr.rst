==============================================
Placement at 140 MHz: the trial netlist placed
==============================================

Two placements of the full RTL at 8 taps, with scan flops swapped before the
grid and the eight chains stitched after global placement.
Timing is the hr mode at the slow corner (1.08 V, 125 C) with placement
parasitics, ideal clocks, 5% OCV derates and 3% setup uncertainty, read by
``make timing-placed`` (``flow/scripts/report_timing.tcl``) on
``3_place.odb``.

Run place-1: timing-driven global placement off
===============================================

The first placement of the 8-tap RTL (``GPL_TIMING_DRIVEN = 0``) came out at
WNS -7.13 ns.
Every failing endpoint was in the return tracker and the return list::

  u_first_pass.u_return_list.slot_peak_first[136]/D   6.56   13.70   -7.13 (VIOLATED)
  u_first_pass.u_return_list.slot_peak_last[131]/D    6.56   13.68   -7.12 (VIOLATED)

The path went from the tracker's closed-return flags through the slot
selection into all 16 slots, and 8 ns of it was chains of ``sg13g2_buf_1``
with slews up to 1.8 ns.
Setup repair on the placed database (``make place-repair``) took it to
-0.80 ns and stopped there, with the worst path starting at ``u_cfar.c_mode``:
the split delta was selected by the word's mode in the same cycle as the
tracker's compares::

  u_cfar.c_mode -> u_first_pass.u_return_tracker.drop_row[11]   -0.801 (VIOLATED)
  _43002_/Y (sg13g2_o21ai_1)  slew 1.349  delay 1.066

Fixes for the next run, both justified by these paths:

* The first pass selects the split delta of the mode in effect one cycle
  ahead (``split_delta_shot``).
  A mode switch waits until no word of a shot is in the pipeline, so this
  equals every in-flight word's shot mode.
* Timing-driven global placement on, which the scan stitch survives (its
  buffers and lockup latches stay).

Run place-2: the placed trial netlist
=====================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 1,736.2 x 1,156.7 um, aspect 1.50
   * - Utilization at floorplan
     - 56.01% ((553,683 cells + 571,083 macros) / 2,008,182 um2)
   * - Utilization placed
     - 62.7%
   * - Cells placed
     - 45,065 (6,643 buffers and ties, 1,391 of them ties of the SRAM test pins); 38,422 others
   * - Scan
     - 5,291 scan flops, 41 plain, 8 chains of 657 to 662, 2 lockup latches
   * - WNS / TNS, hr, slow
     - -0.04 ns / -0.12 ns (9 endpoints)
   * - Hold, hr, slow, before repair
     - -0.55 ns (AFE inputs against the pin; hold buffers come with the clock tree)
   * - After ``make place-repair``
     - WNS +0.245 ns, TNS 0, 1 cell resized

The worst path is the settings update in core control, from the input
stage's registered ``armed`` through the update condition to the 150-odd
setting registers::

  Startpoint: u_input_stage.armed_q
  Endpoint:   u_core_control.gain_threshold[15]
  _50377_/Y (sg13g2_nand2_1)   fanout 7   slew 0.941   delay 0.730
  fanout15872/X (sg13g2_buf_1) fanout 8   slew 0.866   delay 0.708
                                          -0.040 slack (VIOLATED)

It is a fanout path that the tree and repair stages size up; the placement
meets the target of -0.36 ns (5% of the period) with 0.32 ns to spare.
The SRAM read paths had 0.81 ns (raw buffer into the second pass) and
0.85 ns (template capture) of slack.

What was not run: clock tree, hold repair, routing, and timing in lr and
shift on the placed database (the early sign-off checked their constraints).
The picture is ``placed_hr.png``.
