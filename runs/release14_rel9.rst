=====================================================================
Release 1.4, release run rel-9: stopped LR clock, held clock wires
=====================================================================

Release run rel-9 closes release 1.4, the functional ECO on route-8. Three
things changed since rel-8, and none of them is an RTL or base layout input:
the bench gained a reset with ``adc_lr_clk`` stopped, the ECO's detailed
routing now holds every clock net's wires, and power is taken over the HR
workload's sustained traffic.

``runs/release14_rel9_excerpts.txt`` holds excerpts of rel-9's logs and
reports.

Runs: lr-stop (the new ``resets`` segment on the RTL and on a copy with
sign-off's mutant 16 written in), mut-base and mut-eco (sign-off's function
groups with mutants, on the base and on the patched copy), rec-9 (power
record on rel-8's route-8 database), eco-5 and eco-6 (ECO trials on rel-8's
route-8 database), ci-5a8d4cf and ci-a3d6475 (CI in clean clones) and rel-9
(``make signoff`` from a clean clone of c3cc6fa with an empty build). Their
folders under ``/var/cache`` are not kept in the repository.

A reset with adc_lr_clk stopped
===============================

Sign-off's mutant 16 holds the LR enable chain's reset synchronizer
released (``u_adc_lr_reset_sync.release_n`` stuck at 1). It survived every
bench run, because during ``rst_n`` the core's reset clears ``lr_request``
and the LR chain loads 0 within two ``adc_lr_clk`` edges, as long as that
clock runs. Nothing asked it to run. An AFE that is reset with the SoC and
comes up in HR can stop it at the reset.

Worked through ``rtl/edp_clock_reset.sv``: in LR, ``rst_n`` falls and
``adc_lr_clk`` stops low. The design clears ``lr_enable`` through the LR
synchronizer's asynchronous clear, so after the release ``hr_enable_next`` is
high and the HR chain starts the core clock. With the mutant, ``lr_enable``
stays high, the HR chain never turns on and the core clock never starts. If
``adc_lr_clk`` stops high instead, the LR gate's latch is closed and holds the
core clock high whatever the chain does, until ``adc_lr_clk`` falls.

The specification (section Clocking) and the interface now say that
``adc_lr_clk`` may stop in its low phase while ``rst_n`` is low or HR is in
effect, must run again before LR is requested, and never stops high, and
that ``adc_hr_clk`` runs whenever ``rst_n`` is high. The integration notes
list the stops that are not allowed, each with what the block does and why,
and the design review has the finding as row S5.

The bench's ``resets`` run ends with two new segments. First ``adc_lr_clk``
stops low in HR, stays stopped through ``rst_n``, and once it runs again the
block switches to LR and back. Then the block switches to LR, ``adc_lr_clk``
stops at its first low phase after ``rst_n`` falls, a whole case runs in HR
with it stopped and is compared beat by beat, and after it runs again the
block switches to LR and back. The capture loop waits for the HR clock while
the LR clock is stopped, so the gain-step model keeps counting edges.

In run lr-stop, the ``resets`` run (seed 27, random start values) passed on
the RTL and failed on the copy with mutant 16:

::

  ERROR 1123847.255 ns: no reg_ack in 4001 cycles for  read of 0x0100
  BENCH FAIL 1 errors, first: no reg_ack in 4001 cycles for  read of 0x0100

That is the template read that follows ``rst_n``. With the core clock
stopped, the core access never answers.

.. list-table:: Mutants, sign-off's draw (whole draw; control draw)
   :header-rows: 1

   * - Configuration
     - rel-8 (bench of 339a621)
     - mut-base / mut-eco (bench of dfbe13f)
   * - Base
     - 26 of 30; 17 of 20
     - 27 of 30; 17 of 20, mutant 16 caught by ``resets``
   * - ECO (patched copy)
     - 25 of 30 (open on the ``tool:`` row); 17 of 20
     - 26 of 30; 17 of 20, both passing

On the patched copy sign-off's proof of mutant 10 (``stage_number`` left
without reset) still ends undecided in signoff 1.6d, so it counts as a
survivor there, and the whole draw meets its bar of 26 with mutant 16
caught. The ``tool:`` row ``purcell_edp_eco:mutants`` is removed. The
project's ``tests/equiv`` still proves mutant 10 equivalent on the patched
copy (``eco-own-checks`` and CI). The other survivors, 1, 2 and 19 and the
control draw's 95, 97 and 108, are the base's and unchanged.

Clock wires in the ECO
======================

In rel-8 the ECO's detailed routing changed the wires of 14 clock nets,
among them ``adc_hr_clk``, ``adc_lr_clk``, ``scan_clk`` and
``clknet_leaf_0_core_clk_regs``, while sign-off's ``clock_tree`` keep, which
looks at cells, places and sinks, passed.

``eco/scripts/eco_route.tcl`` now writes the wires of the 933 nets of sig
type CLOCK (the same 933 nets that OpenSTA's clock network gives on the start
database) with FIXED paths before routing. The detailed router reads a
net's wire type from its paths and never rips up a fixed net. Afterwards the
script writes them back as ROUTED and stops unless each equals the start
database word for word.

With the repository's edit unchanged, trial eco-5's router stopped at
iteration 20 with two violations, both Metal2 shorts between
``clknet_leaf_0_core_clk_regs`` and ``u_core_control.overflow_count[9]`` at
(40.70, 138.46) to (40.90, 139.12) um. The new ``nand4_1``
``eco_overflow_count_nibble_2`` had been legalized with its pin B (x 40.68 to
41.00 um) under that clock net's Metal2 wire (x 40.70 to 40.90 um), which
rel-8's router had moved. ``eco/scripts/functional_eco.tcl`` now steps a new
cell whose signal pin lies under a clock net's Metal2 segment, or within
0.21 um of it, one site at a time along its row and legalizes it again.
Two cells moved, ``eco_overflow_count_nibble_2`` and
``eco_dropped_count_nibble_2``. No start cell moved.

The router then ended with 0 violations at its third iteration (282, 55, 36,
0), and no clock net's wires changed. ``make eco-rerouted`` lists the nets
whose wires differ from the start database, by kind:

.. list-table:: Rerouted nets by kind
   :header-rows: 1

   * - Kind
     - rel-8
     - eco-5, eco-6
     - rel-9
   * - Changed by the edit (19 of them new)
     - 74
     - 74
     - 74
   * - Neighbours
     - 20
     - 17
     - 17
   * - Clock nets
     - 14
     - 0
     - 0
   * - Total (sign-off's ``nets_rerouted``)
     - 108 (107)
     - 91
     - 91 (91)

The listing counts one net more than sign-off's figure on rel-8's database.
The ``nets_rerouted`` goal was set from the edit before rel-9: the 74 changed
nets and one neighbour for each of the 19 new cells, at most 93 (it was 148).

Power over the sustained traffic
================================

The HR workload's power was 75.26 mW in rel-7 and 75.86 mW in rel-8, on the
same database, after only the bench had changed. The activity files of the
two runs give the cause:

.. list-table:: Activity of sign-off's HR workload run, rel-7 and rel-8
   :header-rows: 1

   * - Figure
     - rel-7 (bench of release 1.2)
     - rel-8 (bench of f037717)
   * - ``rec_ready`` duty drawn for seed 1
     - 51%
     - 84%
   * - Run length
     - 57,261.679 ns
     - 55,214.005 ns
   * - Sustained traffic (20,480 samples)
     - 36,571.136 ns
     - 36,571.136 ns
   * - Transitions of the 50 AFE inputs
     - 60,512
     - 60,512
   * - Transitions of ``rec_ready``
     - 2,181
     - 1,162
   * - Transitions of all nets
     - 191.0 million
     - 186.5 million
   * - Power (energy)
     - 75.26 mW (4,310 nJ)
     - 75.86 mW (4,189 nJ)

The unknown windows on changing AFE inputs, which the release 1.3 bench
added, are not the cause. Sign-off's activity run is two-state (Verilator),
where an unknown takes one fixed value, so each changing bit still makes one
transition, and the AFE inputs' counts are equal in both runs. The
release 1.3 bench (ad2c894) replaced a random draw of the fabric's drive
delay with a constant, so the ``rec_ready`` duty took the seed's first draw
instead of its second: 84% in place of 51%. The last records then drain
2.05 us sooner, and the run's energy is spread over a shorter time.

The figure followed the run's length, which follows the bench's set-up
writes and the fabric's ``rec_ready``, not the block. The workload runs now
print their sustained-traffic window (``FIGURE hr_traffic_from_ns`` and
``hr_traffic_to_ns``, from the first shot's first word to the end of the last
shot's last word), and ``[power]`` takes its activity from that window
(``from_ns``, ``to_ns``). Within the window, ``rec_ready`` and the FIFO's
reads still follow the duty. Run rec-9 recorded the new figures on rel-8's
route-8 database and eco-6 on the ECO's:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-8 (whole run)
     - rec-9, eco-6 (sustained traffic)
     - rel-9
   * - Power, route-8
     - 75.86 mW
     - 87.67 mW
     - 87.67 mW
   * - Power, ECO
     - 75.86 mW
     - 87.67 mW
     - 87.67 mW
   * - Static IR drop, route-8, VDD; VSS
     - 4.79 mV; 2.29 mV
     - 4.86 mV; 2.31 mV
     - 4.86 mV; 2.31 mV
   * - Static IR drop, ECO, VDD; VSS
     - 4.80 mV; 2.29 mV
     - 4.87 mV; 2.31 mV
     - 4.87 mV; 2.31 mV

The window leaves out the reset, the templates' and settings' writes and the
drain, so the figure is higher. It stays below the 100 mW that the
specification's Power grid section takes as the design value.

Release run rel-9
=================

``make signoff`` from a clean clone of c3cc6fa with an empty build took
147 minutes, 8 threads for the base flow and 4 for the ECO. Route-8's
``6_final.odb`` came out equal to rel-8's bit for bit, and the ECO's
``5_2_route.odb`` and ``6_final.odb`` equal to trial eco-6's. The ECO's edit
stepped ``eco_dropped_count_nibble_2`` and ``eco_overflow_count_nibble_2``
clear of clock wires, and its router ended with 0 violations, with 0 of 933
clock nets changed.
``runs/layout_eco.png`` is drawn again by ``flow/scripts/layout_picture.py``
from rel-9's ECO ``6_final.def``.

Verdicts: route-8 ``SIGNOFF PASS``, 30 groups passed (lock, frozen, levels
and faults not applicable); the ECO ``SIGNOFF PASS``, 31 groups passed (lock,
levels and faults not applicable), with frozen's figures cells_added 19,
cells_moved 0, cells_removed 0, cells_resized 0 and nets_rerouted 91 (goal
at most 93). ``make signoff`` itself exits non-zero, since the timed
mode-switch test is a listed miss among the own checks.

.. list-table:: Before and after, both from rel-9's whole sign-off runs
   :header-rows: 1

   * - Figure
     - Route-8
     - ECO
     - ECO in rel-8
   * - Setup, worst, slow corner (hr; lr; shift)
     - +0.0385; +0.0948; +0.2534 ns
     - +0.0384; +0.0948; +0.2533 ns
     - +0.0384; +0.0948; +0.2533 ns
   * - Hold, worst (fast corner)
     - +0.0612 ns
     - +0.0615 ns
     - +0.0615 ns
   * - Capacitance, closest pin (slow corner)
     - raw buffer ``A_DOUT[3]`` 63.94 fF of 64
     - 63.97 fF of 64
     - 63.97 fF of 64
   * - Power, HR workload
     - 87.67 mW (sustained traffic)
     - 87.67 mW (sustained traffic)
     - 75.86 mW (whole run)
   * - Static IR drop, VDD; VSS
     - 4.86 mV (0.41%); 2.31 mV
     - 4.87 mV (0.41%); 2.31 mV
     - 4.80 mV; 2.29 mV
   * - Core clock insertion, skew (hr, slow; sign-off)
     - 2.224 ns, 0.310 ns
     - 2.224 ns, 0.310 ns
     - 2.224 ns, 0.310 ns
   * - Mutants caught (whole draw; control draw)
     - 27 of 30; 17 of 20
     - 26 of 30; 17 of 20
     - 25 of 30 (open); 17 of 20
   * - Cells placed, cell area, utilization
     - 48,835; 773,862 um2; 66.97%
     - 48,854; 774,061 um2; 66.98%
     - 48,854; 774,061 um2; 66.98%
   * - Wire length, vias
     - 3,535,965 um; 372,286
     - 3,538,925 um; 372,584
     - 3,538,945 um; 372,567
   * - Nets rerouted (clock nets among them)
     -
     - 91 (0)
     - 107 (14)

Own checks
==========

rel-9 ran ``make own-checks`` on route-8 and ``make eco-own-checks`` on the
ECO. On route-8 every check passed but the timed mode-switch test, the listed
miss: all 3,150 beats and 100 switches in each of its four runs, with every
error (22,515 to 22,588 a run) a low phase short of 3.571 ns, 3.568 ns slow
and 3.555 ns fast at ``scan_clock_observe``, the same as in tm14. Its spoiled
netlist failed as expected.
On the ECO every check passed but the same timed test, with the same
figures and error counts as route-8's in each of the four runs: the ECO's slow
low phase at ``scan_clock_observe`` is 3.568 ns, where rel-8's ECO, whose
router had moved clock wires, gave 3.567 ns. The mutant equivalence proofs of
``tests/equiv`` passed 8 of 8 on the patched copy.

.. list-table:: Own checks in rel-9
   :header-rows: 1

   * - Check
     - Route-8
     - ECO
   * - clock-report, utilization, scan-test, handoff-check, reset-timing, and the test of each on a spoiled input
     - pass
     - pass
   * - fourstate, floorplan
     - pass
     - pass
   * - mode-switch-timed
     - listed miss (low phase 3.568 ns slow, 3.555 ns fast)
     - listed miss (the same)
   * - mode-switch-timed-bad
     - pass (fails as expected)
     - pass (fails as expected)
   * - equiv-mutants
     - (CI)
     - pass, 8 of 8

What was not run
================

The stops that the integration notes do not allow have no run; one of them,
``adc_lr_clk`` stopping high while HR is in effect, is harmless by the clock
gate's logic. The timed mode-switch test and the gate-level runs do not stop
``adc_lr_clk``, since the new segments are in the ``resets`` run, which runs
on the RTL, on the netlists in sign-off's gatesim, and in the 90
random-start runs of CI.
