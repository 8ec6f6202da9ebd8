===========================================
Release 1.3: the corrected bench on route-8
===========================================

Release 1.3 judges route-8's routed database (layout commit 9282d8e, release
run rel-7) again with the corrected testbench of commit ad2c894. No layout
input changed, so the layout, timing, power and views are release 1.2's.
The runs below used rel-7's routed database, netlist and sign-off extraction
(``/var/cache`` folders named after each run, not kept in the repository).

The testbench changes
=====================

* Port timing: each changing AFE bit is unknown from 0.4 ns after the ADC
  clock edge at the pin until 3.2 ns (HR) or 4.5 ns (LR); each changing fabric
  input is unknown from the mean ``fab_clk`` arrival at the block's registers
  until 6.0 ns after it. ``afe_gain_step`` is read 2.5 ns (HR) or 3.5 ns (LR)
  before the next edge, and the fabric outputs 6.7 ns before the next edge at
  the registers. In RTL and in sign-off's gate-level runs the arrival is 0;
  the timed runs pass route-8's mean arrival (1.0453 ns slow, 0.4428 ns fast,
  written by ``write_sdf.tcl`` from the SDC's ``mean_clock_arrival``).
  The Purcell-EDP interface, section Port timing, gives the times.
* Reset assertion: ``afe_gain_step``, ``rec_valid``, ``reg_ack`` and
  ``reg_rdata`` are judged during ``rst_n`` from 7.2, 5.5, 3.9 and 6.4 ns after
  its fall (interface, section Reset): route-8's slow-corner reset paths with
  the SDC's derates plus 10% (``make reset-timing``).
* Random start: the first reset follows 100 to 200 ns with ``rst_n`` high, and
  the ``resets`` run starts from random values
  (``+verilator+rand+reset+2 +verilator+seed+27``).
* Error count by kind: each run ends with lines ``ERROR KIND N of: message``,
  the message with its figures replaced by ``#``.

Checks seen failing
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - Reset assertion in the bench
     - RTL with the resets of the three output registers set to 1 (scratch copy), ``+test=resets`` from a random start: BENCH FAIL, 167 ``afe_gain_step not low during rst_n``, 90 ``rec_valid not low during rst_n``, 97 ``reg_ack not low during rst_n`` among 14,394 errors.
   * - Random start
     - The previous bench (commit 6e79385) in ``tests/random_start/sweep.sh``: 85 of 90 runs pass; Verilator seed 4 (bench seeds 2, 3: ``scan_clock_observe toggles with CONTROL.observe_enable clear``) and seed 27 (bench seeds 1 to 3: ``afe_gain_step not low during rst_n``) fail. The corrected bench passes 90 of 90.
   * - Reset times against the bench
     - ``make reset-timing-test``: a bench limit of 1.0 ns on ``rec_valid`` is refused (4.991 ns measured), and four spoiled scripts fail with their own messages.
   * - Timed verdict
     - The spoiled netlist of ``make mode-switch-timed-bad`` fails as expected (a cut low phase of 0.567 ns at the core scan mux), and its verdict also reports that the stopped bench printed no count of its errors by kind.

Timed mode-switch runs
======================

``make mode-switch-timed`` on rel-7's database, netlist and extraction with
the bench of ad2c894 (run tm13, 4 runs at once, 27 to 28 minutes each).
Every run matched all 3,150 record beats and made 100 switches; no phase at
a switch is shorter than the shortest settled one of its level; Icarus gave
no SDF warning and every one of the 929 clock-path cells was annotated.

.. list-table:: Shortest core clock phases (ns), run tm13; settled = at switches in every run
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Point
     - Corner
     - High, settled
     - High, at a switch
     - Low, settled
     - Low, at a switch
   * - ``scan_clock_observe``
     - slow
     - 3.574
     - 3.574
     - 3.568
     - 3.568
   * - ``scan_clock_observe``
     - fast
     - 3.587
     - 3.587
     - 3.555
     - 3.555
   * - core scan mux output
     - slow
     - 3.630
     - 3.630
     - 3.512
     - 3.512
   * - core scan mux output
     - fast
     - 3.601
     - 3.601
     - 3.541
     - 3.541

.. list-table:: The bench's errors by kind, run tm13
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Errors
     - By kind
   * - slow, seed 1
     - 22,564
     - 22,564 of ``core clock  low phase of # ns at scan_clock_observe``
   * - slow, seed 2
     - 22,556
     - 22,556 of the same
   * - fast, seed 1
     - 22,588
     - 22,588 of the same
   * - fast, seed 2
     - 22,515
     - 22,515 of the same

Every error of the four runs is the bench's own 3.571 ns check of a low
phase at ``scan_clock_observe``. The slow-corner report of
``afe_gain_step`` during ``rst_n`` that release 1.2's run gave (4.919 ns,
2.80 ns after the fall) is gone: the bench now allows the reset its
propagation time. The corrected port timing (inputs unknown in their
windows, outputs read at their latest valid times, the fabric side at
route-8's ``fab_clk`` arrival) gave no error at either corner.

The (doubled) space in ``core clock  low`` is the bench's: the message pads
"low" to the width of "high".

Cause of the miss. The ADC clocks are exactly 50%, so a low phase of 3.571 ns
or more at a point needs a clock path from the ADC pin to that point whose
fall delay does not exceed its rise delay, to the picosecond, at both corners.
On route-8 the fall delays exceed the rise delays by 3 to 16 ps up to
``scan_clock_observe`` and by 30 to 59 ps up to the core scan mux output. The
switches add no shortening: at every point and corner the shortest phase at a
switch equals the shortest settled one. The item awaits the statement of
work's owner, and the block is not accepted on it.

Gate-level runs and function groups
===================================

Run fn13: ``signoff run signoff/purcell_edp.toml -j 3`` from a checkout of
ad2c894 whose ``build/flow`` is rel-7's (route-8's database, synthesis netlist
and final netlist), twice, each with its own ``--out``: ``--only
bench,gatesim`` and ``--only coverage,mutants``. Both ended SIGNOFF PARTIAL
(only the groups asked for ran) with every group passed. The runs shared the
machine with other work, and the single-file C++ compiles took most of
their 1 h 55 min.

.. list-table:: Run fn13
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Release 1.3 bench (fn13)
     - Release 1.2 bench (rel-7)
   * - bench
     - 18 of 18 passed; 12 runs BENCH PASS; 560.004 MS/s HR, 400.0 MS/s LR, gain step 2 cycles
     - 18 of 18 passed; the same figures
   * - gatesim
     - 24 of 24 passed: every run on the synthesis netlist and on the final netlist passes from seeds 1 to 3 and from all ones
     - 24 of 24 passed
   * - coverage
     - lines 1,268 of 1,268, branches 361 of 361 (100%, one exclusion of 2 points)
     - the same
   * - mutants
     - 26 of 30 caught (2 proved equivalent, 1 set aside), control 17 of 20 (2 proved equivalent)
     - the same

The recorded figures (``runs/signoff.csv``) did not move, so no record run
was made.

Zero-delay mode switch on the final netlist (sign-off's gate-level runs,
fn13): ``+test=mode_switch`` and ``+test=mode_switch +seed=2`` end in BENCH
PASS from seeds 1 to 3 and from all ones, so no core clock phase at
``scan_clock_observe`` was under 3.5705 ns and every settled phase was within
1.5 ps of the half period, over all 100 switches of each run.

Random-start sweep
==================

``tests/random_start/sweep.sh`` on a local Verilator build of the bench of
ad2c894 (the flags of sign-off's bench build, without optimisation):
90 of 90 runs of ``+test=resets`` pass (Verilator seeds 1 to 30, bench seeds
1 to 3); 85 of 90 on the bench of 6e79385 (table above).
