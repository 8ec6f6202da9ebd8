=========
Run table
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-taps8
     - synthesis
     -
     -
     -
     -
     -
     - 647,728 cells + 571,500 macros
     - first_synthesis.rst
   * - synth-taps12
     - synthesis
     -
     -
     -
     -
     -
     - 1,044,432 cells + 571,500 macros
     - first_synthesis.rst
   * - synth-taps16
     - synthesis
     -
     -
     -
     -
     -
     - 1,122,410 cells + 571,500 macros
     - first_synthesis.rst
   * - place-1
     - placement (8 taps, timing-driven placement off)
     - -7.13 (-0.80 after repair)
     - -4,464
     - not repaired
     -
     -
     - 1,253,771 with macros
     - placement_hr.rst
   * - place-2
     - placement
     - -0.04 (+0.245 after repair)
     - -0.12
     - -0.55 (not repaired)
     -
     -
     - 1,258,911 with macros, 62.7%
     - placement_hr.rst
   * - cts-1
     - clock tree (100 um buffer distance)
     - core insertion 3.35, skew 0.32 (target 2.7, 0.6)
     -
     - -2.27 with both corners loaded, none one corner at a time
     -
     -
     -
     - clock_tree.rst
   * - cts-2
     - clock tree (60 um clusters) and seven repair passes
     - no miss in hr, lr, shift at slow and fast; insertion 2.64, skew 0.28
     - 0
     - +0.08
     -
     -
     - 48,032 cells, 756,853 um2 of cells
     - clock_tree.rst
   * - grt-1
     - trial global route, first floorplan
     -
     -
     -
     - 7,810
     -
     -
     - global_route.rst
   * - grt-2
     - trial global route, dead ends blocked
     -
     -
     -
     - 3,909 on Metal4
     -
     -
     - global_route.rst
   * - grt-3
     - global route, pin cells placed by script
     -
     -
     -
     - 613 (3 iterations), 32 (10), 0 (40)
     -
     -
     - global_route.rst
   * - route-1
     - GDS and a whole sign-off run (commit 2f14ed9)
     - -4.375 (hr slow)
     - see routing.rst
     - -0.391 (fast)
     - 0
     - 0 (router and DRC)
     - 757,599 um2 of cells, 66.1%
     - routing.rst
   * - route-2
     - global routing only (current scripts), stopped with overflow 54 after 40 iterations
     -
     -
     -
     - 54
     -
     -
     - routing.rst
   * - grt-4
     - global routing (no core Metal5, fab_clk registers at the east edge); stopped in post_grt.tcl on EST-0104
     -
     -
     -
     - 0 after 10 iterations
     -
     -
     - closure.rst
   * - grt-5
     - global routing (FIFO write stages), stopped
     -
     -
     -
     - 112, over the south inner row
     -
     -
     - closure.rst
   * - grt-6
     - global routing (hard blockage under the south inner row)
     - -1.18 (hr slow, global-route parasitics)
     - -7.46
     - -0.19 (slow), -0.14 (fast)
     - 0
     -
     -
     - closure.rst
   * - grt-7
     - global routing (scan chains reordered), stopped, reordering backed out
     -
     -
     -
     - 303 to 534 (iterations 45 to 60)
     -
     -
     - closure.rst
   * - route-3
     - GDS and a whole sign-off run (variant v6, scripts of bf7137d)
     - -2.461 (hr and lr slow, reg_req)
     - -27.18 (hr slow)
     - met at every corner and mode
     - 0
     - 0 (router and DRC)
     - 770,859 um2 of cells, 66.82%, 48,759 cells
     - closure.rst
   * - route-4
     - route-3 with a second round of the routed repair (capacitance scale of 30cf984), GDS and a whole sign-off run
     - -0.495 (hr slow), -0.240 (lr slow)
     - -3.14 (hr slow)
     - met at every corner and mode (+0.037 fast)
     - 0
     - 0 (router and DRC)
     - 771,599 um2 of cells, 66.86%, 48,844 cells
     - closure.rst
   * - eco-1
     - route-4's database, one routed repair round with a repair_design pass and buffering setup passes, routed again
     - -0.13 (hr slow core), recovery -2.03 (hr slow)
     - -17.56 (hr slow)
     - +0.02 (fast)
     - 0
     - 0 (router)
     -
     - closure.rst
   * - eco-2
     - route-4's database, one setup pass with buffering and the sizing fallback after RSZ-0074
     - -0.13 (hr slow, before routing)
     - -0.24
     -
     -
     -
     -
     - closure.rst
   * - mut-1 to mut-4
     - ``signoff run --only mutants`` on b59a30a, four times
     - 26 of 30, 17 of 20 each time
     -
     -
     -
     -
     -
     - closure.rst
   * - rel-1, rel-2
     - ``make signoff`` from clean checkouts of b59a30a and 15414b6, stopped at detailed routing and at placement once eco-1 and eco-2 showed faults in the routed repair
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - route-5 (rel-3)
     - release 1.0: ``make signoff`` from a clean checkout of 6f58217, GDS and a whole sign-off run
     - -0.753 (hr and lr slow, rec_ready)
     - -2.65 (hr slow)
     - -0.134 (fast, 11 endpoints)
     - 0
     - 0 (router and DRC)
     - 777,623 um2 of cells, 67.16%, 49,321 cells
     - closure.rst
   * - place-s1
     - ``make place`` in a scratch clone with the scan_out port buffers dont_touch; the first try set the flag before connecting them and stopped with ODB-0369, the second kept all eight
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - cts-s1, cts-s2
     - ``make cts`` with a macro cluster size of 1 (the macro leaves unchanged), then with one buffer for each SRAM clock pin (five added)
     -
     -
     -
     -
     -
     -
     - closure.rst
   * - drt-1 to drt-4
     - incremental detailed routing trials on route-5's databases and rr-1's routed one (see closure.rst)
     -
     -
     -
     -
     - 642,114 (drt-1, drt-3), 0 (drt-2), 178,967 at 30% (drt-4), first iteration
     -
     - closure.rst
   * - kg-1
     - route-5's second-round passes, every signal net routed again from the stored guides, flow extraction
     - -0.48 (hr slow), -0.04 (lr slow)
     - -2.19 (hr slow)
     - +0.05 (fast)
     -
     - 0 (router)
     -
     - closure.rst
   * - rr-1
     - a round of 8535c9c's passes on route-5's round-1 database, every signal net routed again, flow extraction
     - -0.71 (hr and lr slow)
     - -3.47 (hr slow)
     - -0.33 (fast, FIFO macro pins)
     -
     - 0 (router)
     -
     - closure.rst
   * - rr-2
     - the same round with extraction in a session of its own and incremental routing (4ab49b0's scripts), flow extraction
     - -0.24 (hr slow), -0.06 (lr slow)
     - -0.75 (hr slow)
     - +0.05 (fast)
     -
     - 0 (router, antennas)
     -
     - closure.rst
   * - route-6 (rel-4)
     - ``make signoff`` from a clean checkout of 8535c9c, GDS and a whole sign-off run
     - -0.166 (hr and lr slow, reg_req, 1 endpoint)
     - -0.17 (hr slow)
     - -0.017 (fast, 1 endpoint)
     - 0
     - 0 (router and DRC)
     - 775,103 um2 of cells, 67.04%, 48,993 cells
     - closure.rst, route6.rst
   * - route-7 (rel-5)
     - release 1.1: ``make signoff`` in a clean clone of 59dd941 with rel-4's stages up to the first detailed routing; incremental routed repair, GDS and a whole sign-off run
     - +0.051 (hr slow)
     - 0
     - +0.062 (fast)
     - 0 (rel-4's global routing)
     - 0 (router and DRC)
     - 773,834 um2 of cells, 66.97%, 48,831 cells
     - closure.rst, route7.rst
   * - eco-cap-1
     - trial: route-7's routed database with the capacitance ECO of 9282d8e (3 drivers upsized, 14 nets routed again), fill, GDS and a whole sign-off run
     - +0.038 (hr slow)
     - 0
     - +0.061 (fast)
     - 0 (rel-4's global routing)
     - 0 (router and DRC)
     - 773,862 um2 of cells, 66.97%, 48,835 cells
     - closure.rst
   * - route-8 (rel-7)
     - release 1.2: ``make signoff`` from a clean clone of 9282d8e, every stage, with the capacitance ECO; SIGNOFF PASS
     - +0.038 (hr slow)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router and DRC)
     - 773,862 um2 of cells, 66.97%, 48,835 cells
     - closure.rst, route8.rst
   * - tm13
     - release 1.3: the timed mode-switch test with the bench of ad2c894 on route-8's database, netlist and extraction (rel-7), both corners, two seeds each
     -
     -
     -
     -
     -
     - low phase 3.568 (slow) and 3.555 ns (fast) at ``scan_clock_observe``: the one miss
     - release13.rst
   * - fn13
     - release 1.3: sign-off's bench, gatesim, coverage and mutants with the bench of ad2c894 on route-8's database (rel-7)
     -
     -
     -
     -
     -
     - bench 18/18, gatesim 24/24, coverage 100%/100%, mutants 26/30 and 17/20
     - release13.rst
   * - bench-fix
     - sign-off's lock, design, bench, coverage and mutants with the bench of f037717 (unknown-while-changing on whole vectors, error tally as a class), scratch copy, -j6: 13 minutes
     -
     -
     -
     -
     -
     - bench 18/18 (run logs equal to ad2c894's but for file lines and wall time), coverage 100%/100%, mutants 26/30 and 17/20
     - README (Test command)
   * - eco-4
     - trial: release 1.4's ECO (``make eco-signoff`` and ``make eco-own-checks``) on rel-7's route-8 database, 4 threads; whole sign-off of ``purcell_edp_eco``
     - +0.038 (hr slow)
     - 0
     - +0.062 (fast)
     - 0 (incremental global routing)
     - 0 (router and DRC)
     - 774,061 um2 of cells, 66.98%, 48,854 cells
     - release14.rst
   * - ci-21f726a
     - ``.ci/run`` in a clean clone of 21f726a with an empty HOME, CI_CORES=6, beside rel-8 and eco-4 (load about 20)
     -
     -
     -
     -
     -
     - 20 of 20 checks in 29.5 minutes
     - README (Test command)
   * - rel-8
     - release 1.4: ``make signoff`` from a clean clone of 21f726a (brought to 6a7ece4 before the ECO stage): route-8 again, bit for bit, and the functional ECO on it; route-8 SIGNOFF PASS, ECO SIGNOFF OPEN (mutants, ``tool:`` row)
     - +0.038 (hr slow), ECO +0.038
     - 0
     - +0.061 (fast), ECO +0.062
     - 0
     - 0 (router and DRC)
     - route-8 773,862 um2, 48,835 cells; ECO 774,061 um2, 66.98%, 48,854 cells (19 added, 107 nets rerouted)
     - release14.rst
   * - tm14
     - release 1.4: the timed mode-switch tests and their spoiled-netlist runs on rel-8's route-8 and ECO databases with the bench of 339a621
     -
     -
     -
     -
     -
     - low phase 3.568 / 3.567 ns (slow) and 3.555 ns (fast) at ``scan_clock_observe``: the one miss, on both
     - release14.rst
   * - ci-b309a6d
     - ``.ci/run`` in a clean clone of b309a6d with an empty HOME, CI_CORES=6, on a quiet machine (both equivalence proof sets and the patched copy's function groups in the background)
     -
     -
     -
     -
     -
     - 21 of 21 checks in 24.2 minutes
     - README (Test command)
   * - lr-stop
     - release 1.4: the bench's ``resets`` run with ``adc_lr_clk`` stopped (Verilator, seed 27 with random start values) on the RTL and on a copy of it with the LR chain's reset synchronizer held released (sign-off's mutant 16)
     -
     -
     -
     -
     -
     - RTL: BENCH PASS; copy: BENCH FAIL, no ``reg_ack`` for the template read after ``rst_n`` with ``adc_lr_clk`` stopped in LR
     - release14_rel9.rst
   * - mut-base
     - release 1.4: sign-off's lock, design, bench, coverage and mutants on the base with the bench of dfbe13f, -j4
     -
     -
     -
     -
     -
     - bench 18/18, coverage 100%/100%, mutants 27/30 and 17/20 (mutant 16 caught by ``resets``)
     - release14_rel9.rst
   * - mut-eco
     - release 1.4: sign-off's design, bench, coverage and mutants of ``purcell_edp_eco`` in the patched copy of dfbe13f, -j4
     -
     -
     -
     -
     -
     - bench 18/18, coverage 100%/100%, mutants 26/30 (mutant 10 undecided) and 17/20, both passing
     - release14_rel9.rst
   * - rec-9
     - release 1.4: ``signoff run --only bench,parasitics,power,ir --record`` on rel-8's route-8 database with the bench and power window of dfbe13f
     -
     -
     -
     -
     -
     - 87.67 mW over 36.57 us of sustained HR traffic (rel-8: 75.86 mW over the whole 55.2 us run); IR 4.86 mV (0.41%) on VDD, 2.31 mV on VSS
     - release14_rel9.rst
   * - eco-5
     - trial: the ECO with the clock nets' wires held, on rel-8's route-8 database, 4 threads; the repository's placement left 2 Metal2 shorts against a held clock wire, then a copy of the edit with the clock-wire step; sign-off's frozen, routing, antenna, slack, electrical and clocks groups
     - +0.038 (hr slow)
     -
     - +0.062 (fast)
     - 0 (incremental global routing)
     - 0 (router, at iteration 3)
     - 91 nets rerouted: 74 changed, 17 neighbours, 0 clock
     - release14_rel9.rst
   * - eco-6
     - trial: ``make eco-layout eco-signoff-prepare`` in a clone of efbb1b5 on rel-8's route-8 database, then the ECO's ``--only bench,parasitics,power,ir --record``
     -
     -
     -
     - 0
     - 0 (router)
     - routed database equal to eco-5's; 87.67 mW; the timing models committed in ``views/eco``
     - release14_rel9.rst
   * - ci-5a8d4cf
     - ``.ci/run`` in a clean clone of 5a8d4cf with an empty HOME, CI_CORES=6, beside eco-5 and eco-6
     -
     -
     -
     -
     -
     - 21 of 21 checks in 25.5 minutes; 90 of 90 random-start ``resets`` runs, each with the stopped ``adc_lr_clk``
     - README (Test command)
   * - ci-a3d6475
     - ``.ci/run`` in a clean clone of a3d6475 with an empty HOME, CI_CORES=6, at nice 10 beside rel-9
     -
     -
     -
     -
     -
     - 21 of 21 checks in 28.4 minutes
     - README (Test command)
   * - rel-9
     - release 1.4: ``make signoff`` from a clean clone of c3cc6fa with an empty build, 147 minutes: route-8 again, bit for bit, and the ECO with the clock wires held; route-8 and ECO SIGNOFF PASS
     - +0.038 (hr slow), ECO +0.038
     - 0
     - +0.061 (fast), ECO +0.062
     - 0
     - 0 (router and DRC)
     - route-8 773,862 um2, 48,835 cells; ECO 774,061 um2, 66.98%, 48,854 cells (19 added, 91 nets rerouted, 0 clock nets); timed mode-switch: the listed miss on both
     - release14_rel9.rst
   * - bench-27
     - release 1.4: sign-off's ``--only lock,design,bench`` on the RTL with the bench of ada712b (``rec_data`` and ``rec_last`` judged during ``rst_n``)
     -
     -
     -
     -
     -
     - bench 18 of 18
     - release14_rel10.rst
   * - spoil-27
     - release 1.4: sign-off's ``--only bench`` on a scratch copy whose ``rec_data`` and ``rec_last`` reset to ones
     -
     -
     -
     -
     -
     - every run BENCH FAIL with only the two new kinds; ``resets`` 96 and 96
     - release14_rel10.rst
   * - lim-27
     - release 1.4: ``make reset-timing-test``'s limit spoils on a table of rel-7's figures, with the previous and the new ``reset_limits.py``
     -
     -
     -
     -
     -
     - previous script: the six spoils of ``rec_data`` and ``rec_last`` pass; new script: 18 of 18 refused
     - release14_rel10.rst
   * - ci-ada712b
     - ``.ci/run`` in a clean clone of ada712b with an empty HOME, CI_CORES=6, beside rel-10's layout build
     -
     -
     -
     -
     -
     - 21 of 21 checks in 35.7 minutes
     - README (Test command)
   * - rel-10
     - release 1.4: ``make signoff`` in a clean clone, layout built at 67bb93c (121 minutes), the rest at ada712b (109 minutes); route-8 and ECO SIGNOFF PASS
     - +0.038 (hr slow), ECO +0.038
     - 0
     - +0.061 (fast), ECO +0.062
     - 0
     - 0 (router and DRC)
     - as rel-9; reset propagation of all six outputs within the stated times on both; timed mode-switch: the listed miss on both
     - release14_rel10.rst
   * - ci-9bbdda9
     - ``.ci/run`` in a clean clone of 9bbdda9 with an empty HOME, CI_CORES=6
     -
     -
     -
     -
     -
     - 21 of 21 checks in 36.8 minutes
     - README (Test command)
   * - r9-a
     - route-9 before the final passes: ``make layout`` in the working checkout at e639fd7 (antenna diodes at the SRAMs), sign-off's timing groups (the run was stopped after them)
     - -0.201 (hr slow), -0.176 (lr)
     - -0.38 (hr)
     - -0.014 (fast)
     - 0
     - 0 (router)
     - 2 SRAM inputs over the slew limit; recovery in shift -0.146 ns; strict antenna check: 4 gates above 200, none above 220
     - route9.rst
   * - ant-probe
     - ``make antenna-strict`` on the router's output of r9-a before the routed repair (``5_2_route.odb`` streamed with the flow's merge script)
     -
     -
     -
     -
     -
     - 4 gates above 200 (202.8 at most), none above 220
     - route9.rst
   * - ant-test
     - ``make antenna-strict-test``: the strict antenna check on four small layouts and two spoiled reports
     -
     -
     -
     -
     -
     - 6 of 6 as expected (a gate under a Metal3 plate and one whose diode joins only through Metal4 fail)
     - route9.rst
   * - r9
     - route-9: r9-a's database with the final passes (69d1e8f), routed with every other wire kept; ``signoff run --record`` and ``make own-checks`` in the working checkout
     - +0.135 (hr slow), +0.293 (lr)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router and DRC)
     - 786,718 um2, 67.61%, 51,140 cells (2,554 diodes); SIGNOFF PASS, 30 groups; strict antenna check 4 gates above 200, none above 220
     - route9.rst
   * - ci-69d1e8f
     - ``.ci/run`` in a clean clone of 69d1e8f with an empty HOME, CI_CORES=4, beside run r9's sign-off (load 11 to 19 on 15 cores)
     -
     -
     -
     -
     -
     - 22 of 22 checks in 65 minutes
     - README (Test command)
   * - r10-t
     - the duty trim (2c98f11) on run r9's final passes' database in the working checkout: ``5_2_route_trim.odb``, fill, GDS, sign-off's extraction, ``make handoff-views``; ``signoff run --only`` parasitics, structure, clocks, electrical, slack, routing, antenna, placement, lvs, rebuilt, record, equiv, corners and constrained
     - +0.135 (hr slow)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router)
     - 14 of 14 groups passed; trim inv_2+inv_1 (the second attempt), low phase at the port 3.5698 / 3.5603 ns by this flow's extraction
     - route10.rst
   * - tm-r10t
     - ``make mode-switch-timed`` on r10-t's database with sign-off's extraction, two seeds at each corner (64 minutes beside other runs)
     -
     -
     -
     -
     -
     - shortest low phase at scan_clock_observe 3.570 ns (slow), 3.559 ns (fast); at the core scan mux output 3.515 and 3.544 ns; every error the low-phase check
     - route10.rst
   * - eco-h1 to eco-h9
     - the release 1.4 ECO's edit and routing on r10-t's final database, with the kept nets held and not, and with the new cells placed by clock wires only, by a free Metal2 track over each pin, and with a margin above and below it (working checkout)
     -
     -
     -
     -
     - eco-h9: 0 (router)
     - eco-h9: nets_rerouted 84 by sign-off's frozen group (74 changed, 11 neighbours by ``make eco-rerouted``)
     - route10.rst
   * - rel-11
     - release run: ``make signoff`` in a clean clone of 19523fc with an empty build and HOME, layout stages built at 5c3bfaa (up to the final passes) and 30dee29 (final passes, duty trim, finish)
     - +0.135 (hr slow), +0.293 (lr)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router and DRC)
     - route-10 SIGNOFF PASS (30 groups), the release 1.4 ECO SIGNOFF PASS (31 groups, nets_rerouted 84); own checks all pass but the timed mode-switch test (3.570 / 3.559 ns at scan_clock_observe); 786,731 um2, 67.61%, 51,142 cells
     - route10.rst
   * - ci-19523fc
     - ``.ci/run`` in a clean clone of 19523fc with an empty HOME, CI_CORES=3 at the lowest priority, beside release run rel-11
     -
     -
     -
     -
     -
     - 22 of 22 checks in 67 minutes
     - README (Test command)
