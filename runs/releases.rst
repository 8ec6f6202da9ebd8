========
Releases
========

Each release names its layout, the commit that the layout was built from and
the release run that built it.
The newest release comes first.
Every run is listed in the Run table, and the sign-off lines of each release
run are in Closure after the first pass, in the section of its route.

Release 1.4 on route-10 (release run rel-11)
============================================

Route-10 is route-9 with a duty trim at ``scan_clock_observe`` after the
final passes (commit 2c98f11): two inverters with open outputs on the observe
clock gate's output net bring the shortest low phase at the port back from
3.556 ns (slow) and 3.552 ns (fast) to 3.570 and 3.559 ns, above route-8's
3.568 and 3.555 ns. Release 1.4's ECO places each new cell where every pin
has a free Metal2 track (30dee29, e4b13d1), and the router then reroutes 84
nets against at most 93 (route-9: 102). Release run rel-11, one ``make
signoff`` in a clean clone of 19523fc with its layout stages built at
5c3bfaa and 30dee29: route-10 SIGNOFF PASS (30 groups), the ECO SIGNOFF PASS
(31 groups), every own check passing but the listed timed mode-switch test.
Record: route-10.

Route-9 (run r9, no release run)
================================

Route-9 is route-8's flow with an antenna diode beside each SRAM input and
beside each cell input that an SRAM output drives (commit e639fd7), and final
passes on the routed design, routed with every other wire kept (69d1e8f). Run
r9 built it with ``make layout`` in the working checkout and signed it off
there: SIGNOFF PASS, 30 groups, with the record written by the run. The
project's strict antenna check finds no gate above 220 on its GDS and four
between 200 and 220. Release 1.4's ECO was built and judged again on it
(the same 19 cells and 74 changed nets; its sign-off ends SIGNOFF FAIL on one of
its own goals, 102 nets rerouted against at most 93, listed in the pending
rows). No release run, a ``make signoff`` in a clean clone, has been
made of route-9. Record: route-9.

Release 1.4
===========

Release 1.4 is a functional ECO on route-8's final database: the three error
counters stop at 0xFFFF, and ``ID`` reads 0x4544_5002. Its layout is route-8
with 19 added cells and 91 nets routed again, every clock net's wires held,
built by ``make signoff`` beside route-8 itself (release run rel-9, commit
c3cc6fa); the patches, the edit and routing scripts and its sign-off
configuration are in ``eco/`` and ``signoff/purcell_edp_eco.toml``.
The frozen design's RTL and layout scripts are release 1.3's, and rel-9's
route-8 database equals rel-8's and rel-7's bit for bit. The bench changed in
how Verilator compiles it (commits f037717 and 339a621) and gained a reset
with ``adc_lr_clk`` stopped (dfbe13f); power is taken over the HR workload's
sustained traffic. The specification states which ADC clock may stop.
rel-8 (commit 6a7ece4) built the first ECO database, whose router had also
moved 14 clock nets' wires. Its timing models are in ``views/eco``; the
abstract is route-8's. Release run rel-10 (commit ada712b, layout stages
built at 67bb93c) judged it again after the documents' corrections and the
reset checks of ``rec_data`` and ``rec_last``, with every sign-off figure
equal to rel-9's. Records: Release 1.4, release run rel-10; Release 1.4,
release run rel-9; and Release 1.4: functional ECO on route-8.

Release 1.3
===========

Release 1.3 judges route-8 again with the corrected testbench of commit
ad2c894: ports driven and read at the interface's times, each output's reset
checked from its reset propagation time, a random-start ``resets`` run, and
errors counted by kind. Its layout is route-8 (layout commit 9282d8e, run
rel-7), the layout of release 1.2.
It changes no layout input over release 1.2, and only the testbench, its
checks and the documents change, so the views and the layout figures are
release 1.2's. Its runs (fn13: sign-off's function groups; tm13: the timed
mode-switch test) are recorded in Release 1.3: the corrected bench on
route-8.

Release 1.2
===========

Sign-off passes (SIGNOFF PASS in hr, lr and shift).
The statement of work also asks for a clean mode-switch test, and the
project's timed run of it on the routed netlist still misses, so the block is
not yet accepted.
Release 1.2 is route-8, built by ``make signoff`` from a clean checkout of
commit 9282d8e (run rel-7), and it replaces release 1.1 (route-7, run rel-5).
Its layout is route-7's, rebuilt, with a capacitance ECO after the routed
repair rounds (``flow/scripts/route_eco.tcl``).
The ECO gave three drivers the next drive strength, the flops
``u_record_fifo.mouth_data[26]`` and ``u_second_pass.filter_pair_data[48]``
(``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``) and the buffer ``place14776``
(``sg13g2_buf_1`` to ``sg13g2_buf_2``).
Their 14 nets were routed again together with the 2,398 nets that had wire
extension points, and the other 48,785 nets kept their routes.
Up to the ECO the clean run reproduced route-7's databases bit for bit.
Before the sign-off steps read them, the checkout was moved to commit 32ce22a,
which changes no layout input.
It brings the committed timing models, the pending list with only the timed
mode-switch row left, the sign-off record (``runs/signoff.csv``) and the
timed SDF writer.

Trial eco-cap-1 ran the same ECO on the same routed database, and rel-7's
final database, netlist and timing models are identical to eco-cap-1's.
Sign-off's record run of eco-cap-1 ends in SIGNOFF PASS, with 30 groups
passed, and it wrote ``runs/signoff.csv``.

rel-7's own sign-off run ends in SIGNOFF PASS as well, with 31 groups passed,
the record among them (19 of 19 figures within 2% of ``runs/signoff.csv``).

The main figures of route-8 are these.
The core tree has 2.506 ns of insertion and 0.325 ns of skew at the slow
corner (hr), and ``fab_clk`` 1.214 and 0.133 ns, so both trees are within the
2.7 and 0.6 ns limits (rel-7's clock report).
Setup is met with 0.038 ns at the slow corner (hr), and hold with 0.061 ns at
the fast corner (rel-7's sign-off timing).
Every slew and capacitance limit is met in every mode and corner (rel-7's
sign-off electrical check).
In the timed mode-switch test the shortest low phase of the core clock at
``scan_clock_observe`` is 3.568 ns at the slow corner and 3.555 ns at the fast
corner, short of 3.571 ns (eco-cap-1's timed run, and rel-7's own run of the
test gives the same figures).
The run figures in the integration notes come from route-8's reports in
rel-7, and eco-cap-1's reports of the identical database give the same
values.
Eco-cap-1's timing gives the same value for each group of the worst port
slack table.

The committed copies of the abstract and the timing models are route-8's,
written by trial eco-cap-1 (commit c485480).
The six timing models and the abstract that rel-7 built are identical to
them, and rel-7's rebuilt check passed 7 of 7.
The abstract is the same file as in release 1.1.

The scan chains are route-7's.
Rel-7's netlist differs from route-7's only in the cell types of the three
drivers that the ECO resized.

Release 1.1
===========

Release 1.1 was route-7, built by ``make signoff`` from a clean checkout of
commit 59dd941 (run rel-5), and it replaced release 1.0 (route-5, run rel-3).
The block was not signed off.
The stages up to the first detailed routing were taken from route-6's build,
because their inputs are the same in both commits, and the routed repair
onward was run anew.
Over release 1.0 it kept the ``scan_out`` port buffers as ``dont_touch``,
gave each SRAM clock pin a leaf buffer of its own, ran each routed repair
pass on an extraction made in a session of its own with the changed nets
routed incrementally, and connected the ``dont_touch`` cells to the supplies
after routing (Closure after the first pass, sections route-6 and route-7).
The committed timing models were route-7's.
Route-7's sign-off run ended in SIGNOFF FAIL, with electrical and record open
and slack and rebuilt failed.
The slack group failed only on the slack row that the run's checkout still
held in the pending list, and no mode or corner missed setup or hold.
Route-7's sign-off run compared the fresh views with the route-5 copies that
its checkout held, so its rebuilt check failed on the six timing models,
while the abstract was equal.
Its one electrical miss was a capacitance pin at the slow corner,
``u_record_fifo.mouth_data[26]`` at 317.2 fF against 300 fF, which the ECO of
release 1.2 resized.

Its main figures were these.
The core tree had 2.506 ns of insertion and 0.325 ns of skew at the slow
corner (hr), and ``fab_clk`` 1.206 and 0.125 ns, so both trees were within
the 2.7 and 0.6 ns limits.
Setup was met with 0.051 ns at the slow corner (hr), and hold with 0.062 ns
at the fast corner.
In the timed mode-switch test the shortest low phase of the core clock at
``scan_clock_observe`` was 3.568 ns at the slow corner and 3.555 ns at the
fast corner, short of 3.571 ns.
The integration notes of release 1.1 gave route-7's figures, and every table
that held such figures named its run in its title.

Release 1.0
===========

Release 1.0 was route-5, built by ``make signoff`` from a clean checkout of
commit 6f58217 (run rel-3), and the committed timing models were route-5's.
The block was not signed off.
Its main figures were these: core tree 2.772 ns of insertion and 0.658 ns of
skew at the slow corner (over the 2.7 and 0.6 ns limits), ``fab_clk`` 1.205
and 0.122 ns, setup -0.753 ns at the slow corner and hold -0.134 ns at the
fast corner.
The tables of the integration notes of release 1.0 still gave the figures of
route-3 (``make signoff FLOW_VARIANT=v6``), each named in its title.
