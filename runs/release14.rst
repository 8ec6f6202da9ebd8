========================================================================
Release 1.4: functional ECO on route-8, saturating error counters and ID
========================================================================

Release 1.4 changes the function of route-8's routed layout by an ECO on its
final database. The three error counters, ``SKIPPED_SHOTS``,
``DROPPED_RECORDS`` and ``OVERFLOW_SHOTS``, stop at 0xFFFF until ``rst_n`` or
the core-only reset clears them; ``SHOTS`` keeps wrapping; ``ID`` reads
0x4544_5002. The frozen design's RTL, scripts, bench and documents are not
edited: the change is the set of patches in ``eco/patches``, applied by
``make`` to a copy of the sources, and ``eco/README.md`` describes the build.

Runs: trial eco-4 (``make eco-signoff`` and ``make eco-own-checks`` on rel-7's
route-8 database, in a scratch checkout of 21f726a's files), the release run
rel-8 (``make signoff`` from a clean clone of 21f726a, brought to 6a7ece4
before its ECO stage began: the newer commits changed the ECO's own checks,
its record rows and pending row, the CI script and documents, none of them
read by an earlier stage; 165 minutes, 8 threads for the base flow and 4 for
the ECO) and tm14 (the timed mode-switch tests on rel-8's databases with the
bench of 339a621, whose Icarus build no longer crashes). Their folders under
``/var/cache`` are not kept in the repository. rel-8 rebuilt route-8's
database, netlist and GDS equal to rel-7's (the database and netlist bit for
bit, the GDS by ``strmcmp``), and its ECO database equals eco-4's bit for
bit.

``runs/layout_eco.png`` is the ECO'd layout, drawn by
``flow/scripts/layout_picture.py``, now from rel-9's ECO ``6_final.def``; at this
scale it looks like route-8's ``runs/layout.png``, since the 19 cells sit in
free sites beside the counters at the lower left and beside the register
port's read data.

The edit
========

``eco/scripts/functional_eco.tcl`` on route-8's ``6_final.odb``, written by
hand from the patched RTL's synthesized netlist of the counters:

* For each error counter, its sixteen registers are found by name
  (``u_core_control.<counter>[bit]``); four ``sg13g2_nand4_1`` over its
  nibbles and a ``sg13g2_nor4_1`` give "all ones"; a ``sg13g2_nor2b_1`` passes
  the counter's event to bit 0's carry and sum gates only while the count is
  below 0xFFFF.
* ``ID``: bit 0 of the read data's ID decode is taken off its ``nand3b``
  (input B tied to input C's net), and a new ``sg13g2_nand2b_1`` ORs the
  decode into bit 1.
* 19 cells added, placed at their inputs' registers and legalized alone (every
  start cell locked); no start cell moved; 74 nets changed, 19 of them new.
* Global routing of the changed nets (incremental), then
  ``eco/scripts/eco_route.tcl``: detailed routing of those 74 nets with every
  other wire kept and the start's guides restored, antenna check, supply
  connection; then the flow's fill, final report and GDS stages.
  The router ended with 0 violations (265 after its first iteration, 91 and
  87 after the next two, at 4 threads); the edit and the routing took 8.5
  minutes in trial eco-4.

Frozen figures and equivalence
==============================

Sign-off's ``[frozen]`` group against route-8's final database, keeping
ports, pins, pin order, outline, clock tree and placement: 0 changes in each.
Its figures, with the goals that ``signoff/purcell_edp_eco.toml`` set from the
patch's size before the first whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - rel-8 (and eco-4)
   * - cells_added
     - 19
     - 19
   * - cells_removed, cells_resized
     -
     - 0, 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 148 (the edit's 74 nets and as many neighbours)
     - 107

``equiv`` compared the ECO'd netlist with the patched RTL's synthesized
netlist (``files.synth``, the copy's flow variant ``eco``): 101 of 101 outputs,
5,500 of 5,500 registers' next states, 5,497 registers' clocks and resets and
1,894 macro inputs proved equal, with ``scan_mode`` and ``scan_enable`` at 0.
``rtl`` compared it with the patched RTL: 5,653 of 5,653 registers' next
states proved equal.

Before and after
================

Both columns are release run rel-8's whole sign-off runs, route-8's of
``signoff/purcell_edp.toml`` and the ECO's of ``signoff/purcell_edp_eco.toml``
(trial eco-4 gave the ECO the same figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-8 (rel-8)
     - ECO (rel-8)
   * - Setup, worst, slow corner (hr; lr; shift)
     - +0.0385; +0.0948; +0.2534 ns
     - +0.0384; +0.0948; +0.2533 ns
   * - Hold, worst (fast corner, shift)
     - +0.0612 ns
     - +0.0615 ns
   * - Capacitance, closest pin (slow corner)
     - raw buffer ``A_DOUT[3]`` 63.94 fF of 64
     - 63.97 fF of 64
   * - Slew, closest pin (slow corner)
     - template store ``A_MEN`` 0.5002 ns of 0.5952
     - 0.5004 ns
   * - Static IR drop, VDD; VSS
     - 0.3995% (4.79 mV); 0.191% (2.29 mV)
     - 0.4003% (4.80 mV); 0.191% (2.29 mV)
   * - Power, HR workload
     - 75.86 mW
     - 75.86 mW
   * - Core clock insertion, skew (hr, slow; sign-off)
     - 2.224 ns, 0.310 ns
     - 2.224 ns, 0.310 ns
   * - Mutants caught (whole draw; control draw)
     - 26 of 30; 17 of 20
     - 25 of 30 (open, ``tool:`` row); 17 of 20
   * - Cells placed, cell area, utilization
     - 48,835; 773,862 um2; 66.97%
     - 48,854; 774,061 um2; 66.98%
   * - Wire length, vias
     - 3,535,965 um; 372,286
     - 3,538,945 um; 372,567
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Cells added, nets rerouted
     -
     - 19, 107

Sign-off verdicts
=================

rel-8: route-8 ``SIGNOFF PASS``, 30 groups passed (lock, frozen, levels and
faults not applicable); the ECO ``SIGNOFF OPEN``, 30 groups passed and
mutants open on the ``tool:`` row ``purcell_edp_eco:mutants`` (lock, levels
and faults not applicable). ``make signoff`` itself exits non-zero, as it did
for rel-7, since the timed mode-switch test is a listed miss among the own
checks, and since the ECO's verdict is not ``SIGNOFF PASS``.

Trial eco-4's whole run came first: 28 groups passed; rebuilt failed for want of
``views/eco`` (then built and committed; ``--only rebuilt`` then passed 7 of
7), record for want of a row (then written by a ``--record`` run of the
figure groups and committed), and mutants with 25 of 30 caught against a bar
of 26. The mutant draw is the base's but for one new mutant in the saturation
logic (caught). Mutant 10 (``u_matched_filter.stage_number`` left without
reset), which sign-off proves equivalent on the base's RTL in 3.4 s, stayed
undecided: the proof stopped at its fixed 21 s of CPU, at patience 4 and at
patience 8 (a run of the mutants group alone). The project's own proofs in
``tests/equiv`` prove that change equivalent at the units' outputs on the
patched copy (all 8 of their runs pass, 4 minutes), and the item is the
``tool:`` row ``purcell_edp_eco:mutants`` in ``signoff/pending``.

Own checks
==========

rel-8 ran ``make own-checks`` on route-8 and ``make eco-own-checks`` on the
ECO. Every check passed on both but the two timed mode-switch targets, which
failed on both because Icarus Verilog crashed while compiling the bench of
f037717 (its error tally was a class); commit 339a621 keeps the class in the
Verilator build only, and run tm14 repeated both targets on rel-8's databases,
netlists and extractions with that bench (4 runs at once, 30 to 31 minutes
each).

.. list-table::
   :header-rows: 1

   * - Check
     - Route-8 (rel-8, tm14)
     - ECO (rel-8, tm14)
   * - clock-report, clock-report-test
     - pass
     - pass: core tree 2.506 ns insertion, 0.325 ns skew (hr, slow); fab_clk 1.214 and 0.133 ns
   * - utilization, utilization-test
     - pass
     - pass: 56.50% at floorplan, 66.98% final
   * - scan-test
     - pass
     - pass: every chain shifts on the ECO's final netlist; the three spoiled netlists fail
   * - handoff-check, handoff-check-test
     - pass
     - pass
   * - reset-timing, reset-timing-test
     - pass
     - pass: ``afe_gain_step`` 6.468 ns, ``rec_valid`` 4.991, ``rec_data`` 7.187, ``rec_last`` 5.513, ``reg_ack`` 3.491, ``reg_rdata`` 5.741 (slow, derated)
   * - fourstate, floorplan
     - pass
     - pass
   * - equiv-mutants (``tests/equiv``)
     - (CI)
     - pass, 8 of 8, on the patched copy
   * - mode-switch-timed (tm14)
     - miss, the listed item: 3,150 of 3,150 beats and 100 switches in each of the four runs; every error is the low phase at ``scan_clock_observe``, 3.568 ns (slow) and 3.555 ns (fast); 3.512 and 3.541 ns at the core scan mux output; the same counts and phases as tm13
     - miss, the same item: 3,150 of 3,150 beats and 100 switches in each run; low phase 3.567 ns (slow) and 3.555 ns (fast) at ``scan_clock_observe``, 3.512 and 3.541 ns at the core scan mux output; high phases 3.575 and 3.587 ns; the error counts equal route-8's
   * - mode-switch-timed-bad (tm14)
     - pass (the spoiled netlist fails: a switch cut a phase)
     - pass (the same)
