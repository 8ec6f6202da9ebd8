=====================================================================
Release 1.4, release run rel-10: reset checks of all six outputs
=====================================================================

Release run rel-10 judges release 1.4 again after two changes, neither of
them an RTL or layout input: the bench and the reset propagation check now
judge ``rec_data`` and ``rec_last`` as well, and the specification,
interface, integration notes and design review were corrected (commits
38fa926 and ada712b). The ECO's bench and document patches carry the same
text and apply without offsets.

``runs/release14_rel10_excerpts.txt`` holds excerpts of rel-10's logs and
reports.

Runs: bench-27 (sign-off's bench group on the RTL with the new bench),
spoil-27 (the bench on a scratch copy of the RTL whose ``rec_data`` and
``rec_last`` reset to ones), lim-27 (``make reset-timing-test``'s limit
spoils on a table of rel-7's figures, with the previous and the new
``reset_limits.py``), ci-ada712b (CI in a clean clone) and rel-10 (``make
signoff`` in a clean clone). Their folders under ``/var/cache`` are not kept
in the repository.

Reset assertion of rec_data and rec_last
========================================

The interface (section Reset) gives each of six outputs the latest time
after ``rst_n`` falls by which it is at its reset level. Before ada712b the
bench judged four of them and ``reset_limits.py`` compared the same four
with the bench's limits, so ``rec_data`` (8.0 ns) and ``rec_last`` (6.1 ns)
were measured but judged nowhere.

* The bench's stream loop now reports ``rec_data not zero during rst_n`` and
  ``rec_last not low during rst_n`` at each fabric sample point from those
  times on, as it does for ``rec_valid``.
* ``reset_limits.py`` compares all six outputs.
* ``make reset-timing-test`` gives ``reset_limits.py`` three spoiled inputs
  for each of the six outputs, each of which must fail with its own message:
  the bench's limit at 1.0 ns, the limit removed, and the output's row
  removed from the measured table.

Checks seen failing
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Bad input and result
   * - Bench, rec_data and rec_last during rst_n
     - spoil-27: RTL with ``rec_data`` and ``rec_last`` reset to ones (scratch copy), sign-off's bench group: every one of the 12 runs ends in BENCH FAIL with only these two kinds; ``resets`` from its random start: 96 ``rec_data not zero during rst_n`` and 96 ``rec_last not low during rst_n``, 192 errors.
   * - reset_limits.py, six outputs
     - lim-27: with the previous script, the six spoils of ``rec_data`` and ``rec_last`` pass (``FAIL  short_rec_data: reset_limits.py passed`` and five more). With the new script all 18 spoils fail with their own messages. rel-10 repeated the 18 spoils and the four spoiled scripts on route-8 and on the ECO: 22 of 22 pass on each.

Reset propagation
=================

``make reset-timing`` in rel-10, on route-8 (``make own-checks``) and on the
ECO (``make eco-own-checks``, in the patched copy with its own extraction and
bench). Both pass all six outputs.

.. list-table:: Latest reset propagation from rst_n, with the SDC's derates (ns)
   :header-rows: 1

   * - Output
     - Route-8, slow
     - ECO, slow
     - Both, fast
     - Stated limit
   * - ``afe_gain_step``
     - 6.467
     - 6.468
     - 2.488
     - 7.2
   * - ``rec_valid``
     - 4.991
     - 4.991
     - 1.808
     - 5.5
   * - ``rec_data`` (bit 51)
     - 7.187
     - 7.187
     - 2.608
     - 8.0
   * - ``rec_last``
     - 5.513
     - 5.513
     - 1.998
     - 6.1
   * - ``reg_ack``
     - 3.491
     - 3.491
     - 1.241
     - 3.9
   * - ``reg_rdata`` (bit 16)
     - 5.740
     - 5.741
     - 2.115
     - 6.4

Route-8's figures equal rel-7's. The ECO's ``afe_gain_step`` and
``reg_rdata`` are 1 ps longer.

Documents
=========

Commit 38fa926 corrects these points, each of them a statement of what the
design does:

* Specification: the record FIFO holds 258 entries before a drop; a shot
  start closer than 256 words closes the shot early; a pair is held while
  its bank waits for the second pass; the skip boundary after a shot of R
  returns, with and without windows; the gain-step hold counts from the
  flag's launch, the arming shot's own samples count and disarming clears the
  count; the core clock's first edge is the fifth ``adc_hr`` rising edge
  after ``rst_n`` rises; after a core-only reset the AFE waits for
  ``STATUS.armed``; the trees have no clock gates.
* Interface: a settings register reads back the value written while its
  update is pending; ``OVERFLOW_SHOTS`` counts analysed shots; a mode write
  of the mode in effect keeps an armed input stage armed.
* Integration notes: the clock mux row of the Resets table points to the
  specification's figure; the core-only reset's wait for ``STATUS.armed``.
* Design review: row S1's second pass reads two filter words a return.

The ECO's document patch applies the same ``OVERFLOW_SHOTS`` text with its
saturation clause. No new run tests these statements; they were not measured
in this release run.

Release run rel-10
==================

rel-10 is ``make signoff`` in a clean clone. Its layout stages were built by
``make layout`` at 67bb93c (121 minutes), and the checkout then moved to
ada712b, which changes no layout input; ``make signoff`` found every layout
stage up to date but the flow's GDS merge, which it ran again, and took
109 minutes for the rest. Route-8's ``6_final.odb`` and ``6_final.v`` kept
their digests; the merged ``6_final.gds`` has a new one (the cause was not
traced), and sign-off's DRC and LVS judged that file.

.. list-table:: SHA-256 of rel-10's databases
   :header-rows: 1

   * - File
     - SHA-256
   * - route-8 ``6_final.odb``
     - 976ec7febfcef949d43884b03df846e09052b919e4a40264a8ce67abdea63f49
   * - route-8 ``6_final.v``
     - 84f8d92163c2eda79db5fb73c946187f068ef4fe5b4bdc3e3b1de5dbf8032694
   * - ECO ``6_final.odb``
     - 60d2ae84306ea10636c9902bfbf4a9aef6b3925727aeb4f8a2091912bec00c0f

rel-9 kept no digests, so rel-10's databases are compared with rel-9's by
sign-off's figures alone: every figure below equals rel-9's.

Verdicts: route-8 ``SIGNOFF PASS``, 30 groups passed (lock, frozen, levels
and faults not applicable); the ECO ``SIGNOFF PASS``, 31 groups passed (lock,
levels and faults not applicable). ``make signoff`` itself exits non-zero,
since the timed mode-switch test is a listed miss among the own checks.

.. list-table:: Sign-off figures in rel-10
   :header-rows: 1

   * - Figure
     - Route-8
     - ECO
   * - Setup, worst, slow corner (hr)
     - +0.0385 ns
     - +0.0384 ns
   * - Hold, worst (fast corner)
     - +0.0612 ns
     - +0.0615 ns
   * - Power, HR workload's sustained traffic
     - 87.67 mW
     - 87.67 mW
   * - Static IR drop, VDD
     - 4.86 mV (0.41%)
     - 4.87 mV (0.41%)
   * - Mutants caught (whole draw; control draw)
     - 27 of 30; 17 of 20
     - 26 of 30; 17 of 20
   * - Bench, gate-level runs
     - 18 of 18; 24 of 24
     - 18 of 18; 24 of 24
   * - Cells placed, cell area, utilization
     - 48,835; 773,862 um2; 66.97%
     - 48,854; 774,061 um2; 66.98%
   * - Wire length
     - 3,535,965 um
     - 3,538,925 um
   * - Frozen: cells added, moved; nets rerouted
     -
     - 19, 0; 91 (goal at most 93)

Own checks: on both layouts every check passed but the timed mode-switch
test, the listed miss, whose four runs each gave only the low-phase error
(22,515 to 22,588 a run) and matched every beat, with 3.568 ns slow and
3.555 ns fast at ``scan_clock_observe``, as in rel-9. Its bench now also
judges ``rec_data`` and ``rec_last`` during ``rst_n`` on the routed
netlists with their delays, and no run reported either. The spoiled
netlist of ``mode-switch-timed-bad`` failed as expected, and the mutant
equivalence proofs passed 8 of 8 on the patched copy.

CI: ``.ci/run`` in a clean clone of ada712b with an empty HOME and
CI_CORES=6, beside rel-10's layout build: 21 of 21 checks in 35.7 minutes,
with 90 of 90 random-start ``resets`` runs under the new checks.

What was not run
================

The bench judges each output at its sample points only: ``rec_data`` and
``rec_last`` once a ``fab_clk`` cycle, 6.7 ns before the next edge at the
registers, so a reset pulse of the minimum 60 ns gives about four samples
and the time from 8.0 ns after the fall to the first sample is not looked
at. The other outputs are judged the same way. The documents' new
statements were not run again here.
