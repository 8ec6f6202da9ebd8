=============================
Purcell-EDP integration notes
=============================

Purcell-EDP is the waveform echo detector of the lidar receiver.
It takes one AFE word (four 10-bit samples) per core cycle on the ADC clock of
the mode in effect, 140 MHz in HR and 100 MHz in LR, returns a gain-step flag
to the AFE, and sends 64-bit detection records to the SoC fabric on
``fab_clk`` (75 MHz), where the SoC also reaches its registers.
It is one flat hard block in IHP SG13G2 with seven SRAM macros inside.
Its function is described in the Purcell-EDP specification, and its ports and
registers in the Purcell-EDP interface.

Sign-off passes on route-10 in hr, lr and shift (SIGNOFF PASS in release
run rel-11), but the project's timed run of the mode-switch test on the
routed netlist still misses, so the block is not yet accepted (section Open
items).
Route-10 is route-8 with antenna diodes at the SRAMs and final passes on the
routed design (route-9, section Antennas), and a duty trim at
``scan_clock_observe`` (section Clocks).
The clock tree, power and antenna figures in these notes come from route-9,
run r9, and release run rel-11 gave the same figures on route-10; the other
figures come from route-8, release run rel-7, unless a table names another
run, and every table that holds such figures names its run in its title.
Those were not measured again figure by figure; sign-off's timing groups
passed on route-10 in every mode and corner in rel-11, with the worst setup
slack at +0.135 ns (hr) and the worst hold slack at +0.061 ns.
Section Release names the release and its commit.

Outline and pins
================

The block is a rectangle of 1,755.36 x 1,179.36 um (2,070,201 um2, aspect
1.488), with its origin at the lower left corner.
This is the outline that the Purcell-EDP specification derives in section
Floorplan, and the size of route-8's and route-9's abstract, which are the
same file.

Every signal pin sits on the block's edge, on Metal3 at the west and east
edges and on Metal2 at the south edge.
The north edge has no pins.
A pin is 0.20 um wide and 0.72 um deep.
The floorplan sets a region for each group (the clocks at the middle of the
west and east edges, the record stream toward the north of the east edge,
where the record FIFO's channel opens), and the pin placer sets each pin
inside its region.
The exact positions are therefore those of the release's LEF.

.. list-table:: Pin map, route-8 (positions from the abstract of rel-7)
   :header-rows: 1
   :widths: 10 12 43 35

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - west
     - Metal3
     - ``afe_gain_step``
     - y = 297.8
   * - west
     - Metal3
     - ``afe_sample[39:0]``
     - y = 344.8 to 617.0, in two groups either side of the clocks
   * - west
     - Metal3
     - ``afe_channel[4:0]``
     - y = 396.9 to 580.0
   * - west
     - Metal3
     - ``afe_overrange[3:0]``
     - y = 580.9 to 583.4
   * - west
     - Metal3
     - ``adc_lr_clk``, ``adc_hr_clk``
     - y = 586.7, 587.6
   * - west
     - Metal3
     - ``afe_shot_start``
     - y = 616.1
   * - east
     - Metal3
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - y = 297.8 to 370.0
   * - east
     - Metal3
     - ``rst_n``
     - y = 395.2
   * - east
     - Metal3
     - ``fab_clk``
     - y = 586.7
   * - east
     - Metal3
     - ``rec_valid``, ``rec_ready``, ``rec_last``, ``rec_data[63:0]``
     - y = 596.0 to 1,005.9
   * - south
     - Metal2
     - ``scan_mode``, ``scan_in[3:0]``, ``scan_clock_observe``, ``scan_clk``, ``scan_enable``
     - x = 824.2 to 830.9
   * - south
     - Metal2
     - ``scan_out[7:0]``
     - x = 874.1 to 880.8
   * - south
     - Metal2
     - ``scan_in[4]``, ``scan_in[5]``, ``scan_in[7]``, ``scan_in[6]``
     - x = 887.5, 1,280.2, 1,512.5, 1,637.3
   * - whole block
     - TopMetal1
     - ``VDD``, ``VSS``
     - vertical straps (section Power)

The abstract obstructs Metal1 to Metal5 over the whole block apart from the
pin windows, and TopMetal1 apart from the supply straps.
Nothing of the block is on TopMetal2, which is left to the SoC for its grid
and for routes over the block.

Antennas
--------

Inside the block, each SRAM input and each cell input that an SRAM output
drives has an antenna diode (``sg13g2_antennanp``) beside it, so that the
SRAMs' own wires and gates, which the flow's antenna check does not see, stay
within the technology LEF's antenna ratio.
The project's strict antenna check (``make antenna-strict``) reads the GDS
with the SRAMs merged in and counts a diode or a driver only from the metal
that joins it. On route-10 (release run rel-11) four gates lie above the ratio of 200
and none above 220: two on a record FIFO register's input net, at 201.6, and
two on the hold buffer of the ``reg_addr[0]`` input, at 201.0 (the same on
route-9, run r9).
The abstract carries no antenna figures for the block's pins. An input's net
inside the block has no driver of its own, so the SoC's wire to the pin adds
to the block's wire up to the first gate, while an SoC flow that reads the
abstract sees no gate behind the pin and its antenna check passes the net.
A diode beside each of the block's inputs in the SoC covers it.

Clocks
======

The clocks and their periods are those of the Purcell-EDP specification,
section Clocking, and the uncertainties are those of the SDC.

.. list-table::
   :header-rows: 1
   :widths: 17 20 14 14 10 25

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Drives
   * - ``adc_hr``
     - ``adc_hr_clk``, west
     - 7.1428
     - 0.2143
     - 0.05
     - HR enable chain of the clock mux, and the core in hr
   * - ``adc_lr``
     - ``adc_lr_clk``, west
     - 10.0
     - 0.30
     - 0.05
     - LR enable chain, and the core in lr
   * - ``core``
     - generated at the scan mux output
     - 7.1428 (hr), 10.0 (lr), 40.0 (shift)
     - 0.2143, 0.30, 1.20
     - 0.05
     - every core flop and the core side of all seven macros
   * - ``fab_clk``
     - ``fab_clk``, east
     - 13.333
     - 0.40
     - 0.05
     - register port and the record FIFO's read side
   * - ``scan_clk``
     - ``scan_clk``, south
     - 40.0
     - 1.20
     - 0.05
     - every scan flop in mode shift
   * - ``scan_clock_observe``
     - generated on its output port
     - as ``core``
     -
     - 0.05
     - nothing in the block

The two ADC clocks are asynchronous to each other and to ``fab_clk``.
The core runs on one of them at a time, through the block's glitch-free mux.
``adc_hr_clk`` must run from the release of ``rst_n`` on, because the core
clock starts from the HR enable chain, and both ADC clocks must run through a
mode switch, because the running clock's chain stops it and the other clock's
chain starts the new one (Purcell-EDP specification, section Modes and mode
switch).
``scan_clock_observe`` forwards the core clock for measuring its phases.
It is not part of the insertion figures and should clock no SoC logic.
Its duty is trimmed in the layout: two inverters with open outputs (an
``inv_2`` and an ``inv_1``) load the observe clock gate's output, so that the
gate and the port buffer, which rise slower than they fall, give back most
of what the clock path takes from the low phase up to the scan mux (3.570 ns
slow and 3.559 ns fast at the port, against 3.515 and 3.544 ns at the mux, in
run tm-r10t). The port's timing arcs in the timing models include them.

Stopped ADC clocks
------------------

An AFE that is reset with the SoC and comes up in HR may stop ``adc_lr_clk``.
It may stop in its low phase while ``rst_n`` is low or while HR is in
effect, and must run again before the SoC writes ``CONTROL.mode`` for LR
(Purcell-EDP specification, section Clocking).
``rst_n`` clears the LR enable chain without an ``adc_lr_clk`` edge, so the
HR chain starts the core clock as usual after the reset.
The testbench's ``resets`` run stops ``adc_lr_clk`` in HR and holds it through
``rst_n``, then stops it within ``rst_n`` in LR and keeps it stopped through a
whole case in HR, and after each it switches to LR and back.
Every other stop is outside what the block supports:

.. list-table:: ADC clock stops that are not allowed
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - What the block does
     - Reason
   * - ``adc_lr_clk`` stops high while LR is in effect, with or without ``rst_n``
     - The core clock stays high until ``adc_lr_clk`` falls, so the core stops, or stays in reset after ``rst_n``.
     - The LR clock gate's latch is closed while its clock is high, so a cleared enable reaches the gate's output only at the next fall.
   * - ``adc_lr_clk`` stops high while HR is in effect
     - Nothing, by the gate's logic, since the LR gate's latch holds a low enable.
     - No run covers it.
   * - ``adc_lr_clk`` stops, in either phase, while LR is in effect and ``rst_n`` is high
     - The core clock stops with it. Shots in progress, core register accesses and mode switches wait until it runs again.
     - The core runs on ``adc_lr_clk`` in LR.
   * - ``adc_lr_clk`` is stopped when the SoC requests LR
     - The HR chain stops the core clock and the LR chain cannot start it, so the core clock stays stopped until ``adc_lr_clk`` runs.
     - A switch needs both ADC clocks.
   * - ``adc_hr_clk`` stops while ``rst_n`` is high
     - After a reset the core clock never starts. In HR the core stops, and a switch to HR never completes.
     - The core clock starts from the HR chain after every reset.

Insertion delay
---------------

The core tree is the block's alone.
The AFE pins are timed against the ADC clock at the pin, so the SoC brings the
ADC clocks and the AFE data to the block's pins with the relation that the AFE
specifies, and balances nothing inside.
The fabric budgets count from the mean arrival of ``fab_clk`` at the block's
port registers, so the SoC's tree must reach the ``fab_clk`` pin earlier than
its own fabric registers by that mean, at each corner.
The limits are 2.7 ns of insertion and 0.6 ns of skew for each tree in hr
and lr (for the core tree, Purcell-EDP specification, section Clocking), and
sign-off's clocks check allows a port register 0.5 ns of offset from the
mean.

.. list-table:: Core tree, route-9 (run r9's clock report and clocks check, 5,122 sinks)
   :header-rows: 1
   :widths: 8 11 13 13 11 20 24

   * - Mode
     - Corner
     - Earliest sink (ns)
     - Latest sink (ns)
     - Skew (ns)
     - Mean at port registers (ns)
     - Largest offset from the mean (ns)
   * - hr
     - slow
     - 2.181
     - 2.505
     - 0.324
     - 2.228
     - 0.098
   * - hr
     - typical
     - 1.379
     - 1.621
     - 0.242
     - 1.421
     - 0.083
   * - hr
     - fast
     - 0.924
     - 1.128
     - 0.204
     - 0.962
     - 0.071
   * - lr
     - slow
     - 2.164
     - 2.488
     - 0.324
     - 2.211
     - 0.098
   * - lr
     - typical
     - 1.368
     - 1.610
     - 0.242
     - 1.410
     - 0.083
   * - lr
     - fast
     - 0.916
     - 1.119
     - 0.204
     - 0.954
     - 0.071

.. list-table:: fab_clk tree, route-9 (run r9's clock report and clocks check), the same in hr and lr (378 sinks)
   :header-rows: 1
   :widths: 11 15 15 13 22 24

   * - Corner
     - Earliest sink (ns)
     - Latest sink (ns)
     - Skew (ns)
     - Mean at port registers (ns)
     - Largest offset from the mean (ns)
   * - slow
     - 1.084
     - 1.220
     - 0.137
     - 1.052
     - 0.029
   * - typical
     - 0.676
     - 0.775
     - 0.099
     - 0.664
     - 0.029
   * - fast
     - 0.444
     - 0.528
     - 0.084
     - 0.442
     - 0.027

The earliest and latest sinks and the skew come from ``make clock-report`` in
run r9, with r9's sign-off extraction of each corner, and the mean and the
offset from sign-off's clocks check in r9. Route-9 keeps route-8's tree
cells, with its wires routed again and a diode at each SRAM clock pin;
route-8's figures (rel-7) differ by up to 25 ps in the sinks (lr, slow) and
16 ps in the offsets.
Both count from the clock pin to the rising edge at a register clock pin, in
the mode's SDC.
The clock report takes the late arrival, which carries the SDC's 5% late
derate, so its earliest ``fab_clk`` sink can lie later than the mean at the
port registers.
The timing models also carry clock tree paths for ``adc_hr_clk``,
``adc_lr_clk`` and ``fab_clk``.
They are written without the derates and port drivers, and differ from these
tables, which are the figures that the budgets refer to.

Mode switch
-----------

The SoC switches between HR and LR between lines of the lidar scan, without a reset
(Purcell-EDP specification, section Modes and mode switch):

1. At the end of a line the AFE holds ``afe_shot_start`` and
   ``afe_overrange`` low.
2. The SoC writes ``CONTROL.mode`` (1 for LR).
   ``CONTROL`` also holds ``window_enable``, ``core_reset`` and
   ``observe_enable``, so the write keeps those bits as they are.
   A ``CONTROL`` write is a settings write, and it is not acknowledged while
   an earlier settings update is still pending.
3. The block switches once no shot is open and the first pass is idle.
   Records of earlier shots keep coming on the record stream.
4. The SoC reads ``STATUS`` until ``STATUS.mode`` shows the new mode.
5. The AFE starts the next line on the new clock.

During the switch the fabric-domain registers answer as usual, and template
and counter accesses wait until the core clock runs again.
After ``rst_n`` the mux selects HR and the input stage is not armed until the
SoC has written ``CONTROL`` and the request has been applied, so the AFE must
be quiet until ``STATUS.armed`` is set.

Port timing
===========

The budgets below are those of the SDC, by interface.
The AFE figures are the AFE's own at the pin: words are valid 3.2 ns (HR) or
4.5 ns (LR) after the ADC clock edge and held 0.4 ns, and the AFE needs
``afe_gain_step`` 2.5 ns (HR) or 3.5 ns (LR) before the next edge.
The block's insertion counts against those budgets inside the block, which is
why all 50 AFE inputs carry hold buffers (Purcell-EDP specification, section
Clocking).
The fabric budgets count from the mean ``fab_clk`` arrival at the block's port
registers.
With ``fab_clk`` balanced as above, the SoC's launch and wire to an input pin
may take 6.0 ns, and its wire and setup from an output pin 6.7 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 9 23 17 17

   * - Ports
     - Mode
     - Reference
     - Input delay max, min (ns)
     - Output delay max, min (ns)
   * - ``afe_sample``, ``afe_overrange``, ``afe_shot_start``, ``afe_channel``
     - hr
     - ``adc_hr`` at the pin
     - 3.2, 0.4
     -
   * - the same
     - lr
     - ``adc_lr`` at the pin
     - 4.5, 0.4
     -
   * - ``afe_gain_step``
     - hr
     - ``adc_hr`` at the pin
     -
     - 2.5, 0.0
   * - ``afe_gain_step``
     - lr
     - ``adc_lr`` at the pin
     -
     - 3.5, 0.0
   * - ``rec_ready``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - hr, lr
     - ``fab_clk``, mean arrival at the registers
     - 6.0, 0.0
     -
   * - ``rec_valid``, ``rec_data``, ``rec_last``, ``reg_ack``, ``reg_rdata``
     - hr, lr
     - ``fab_clk``, mean arrival at the registers
     -
     - 6.7, 0.0
   * - ``scan_in[7:0]``, ``scan_out[5:0]``
     - hr
     - ``core``, mean arrival at the registers
     - 2.857, 0.0
     - 2.857, 0.0
   * - ``scan_in[7:0]``, ``scan_out[5:0]``
     - lr
     - ``core``, mean arrival at the registers
     - 4.0, 0.0
     - 4.0, 0.0
   * - ``scan_out[7:6]``
     - hr, lr
     - ``fab_clk``, mean arrival at the registers
     -
     - 5.333, 0.0
   * - every data port
     - shift
     - ``scan_clk`` at the pin
     - 16.0, 0.0
     - 16.0, 0.0
   * - ``rst_n``
     - all
     - asynchronous
     - ``set_max_delay`` 7.0 from the pin, no hold check
     -

The scan budgets are 40% of the period of the clock of the flop that each
port meets.
Every chain starts on core flops, and chains 6 and 7 end on ``fab_clk`` flops.
Every input is driven by an ``sg13g2_buf_4``, every port is loaded with
15 fF, and cells and nets carry 5% early and late derates.
In hr and lr ``scan_mode`` and ``scan_enable`` are held low, and in shift
both are held high.
The hand-off SDC gives each mean-arrival budget against the clock pin of one
block register, the one nearest the mean at every corner
(``-reference_pin``), so any timer reads it as plain SDC.

.. list-table:: Worst port slack, route-8 (sign-off's timing of rel-7, setup at the slow corner and hold at the fast corner)
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Mode
     - Setup slack (ns)
     - Hold slack (ns)
   * - AFE inputs
     - hr
     - 0.218
     - 1.071
   * - AFE inputs
     - lr
     - 1.652
     - 1.095
   * - ``afe_gain_step``
     - hr
     - 0.168
     - 1.513
   * - ``afe_gain_step``
     - lr
     - 1.982
     - 1.491
   * - fabric inputs
     - hr, lr
     - 0.095 (``rec_ready``)
     - 1.310
   * - fabric outputs
     - hr, lr
     - 4.488
     - 0.179
   * - scan ports
     - hr, lr
     - 0.289 (``scan_in[3]``, hr)
     - 1.015
   * - ``scan_in``
     - shift
     - 20.951
     - 0.177
   * - ``scan_out``
     - shift
     - 17.859
     - 1.251
   * - AFE, fabric and ``afe_gain_step``
     - shift
     - 17.609 (``rec_ready``)
     - 0.334 (``reg_wdata[1]``)

Route-8 was timed with the current SDC.
Each figure is the worst slack among the endpoints whose worst path starts or
ends at a port of the group, as rel-7's timing lists them.
The fabric inputs meet setup, and the least margin is 0.095 ns on the record
stream's ready path (``rec_ready`` to ``u_record_fifo.rec_data[11]``), which
is also the worst setup slack in lr.
The block's worst setup slack is 0.038 ns in hr, inside the block (from
``u_input_stage.u_gain_step.hold_count[2]`` back to itself).
The scan ports meet setup, and the least margin is 0.289 ns at
``scan_in[3]`` in hr at the slow corner.
In hr and lr ``scan_out`` has no timed path, because ``scan_mode`` is held low
and holds the outputs low.
Hold is met at every port.
Hold is met inside the block too, and the worst hold slack is 0.061 ns at
the fast corner in every mode (``u_cfar.c_sample[6]`` to ``A_DIN[6]`` of raw
shot buffer B's macro).
Recovery from ``rst_n`` in mode shift is met, with 0.253 ns at the slow corner
at worst, and is not in the table.

Timing models
=============

``make signoff`` builds the layout, runs sign-off's extraction and then
``make -j2 handoff``, which writes the views into ``build/handoff/``.
The abstract and the timing models are also committed under ``views/``, and
sign-off compares those copies with a fresh build.
The committed abstract is route-8's, route-9's and route-10's, which are the
same file; the committed timing models are route-10's, from trial r10-t's
database (equal bit for bit to release run rel-11's), and rel-11's rebuilt
check found all seven equal to the committed ones, and the ECO's all seven in ``views/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - View
     - File
     - Contents
   * - Layout
     - ``purcell_edp.gds``
     - The routed block with the kit's SRAM layouts merged in.
   * - Netlist
     - ``purcell_edp.v``
     - Scan-inserted netlist of the routed block without supply pins. Fill, tap, antenna and other physical-only cells are left out.
   * - Netlist with supplies
     - ``purcell_edp_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` connected, physical-only cells included.
   * - Parasitics
     - ``spef/purcell_edp_slow.spef``, ``spef/purcell_edp_typical.spef``, ``spef/purcell_edp_fast.spef``
     - Sign-off's extraction at slow (1.08 V, 125 C, max RC), typical (1.2 V, 25 C) and fast (1.32 V, -40 C, min RC).
   * - Constraints
     - ``purcell_edp_hr.sdc``, ``purcell_edp_lr.sdc``, ``purcell_edp_shift.sdc``
     - The SDC of each mode, timed on the routed block and written back as plain SDC.
   * - Abstract
     - ``purcell_edp.lef``
     - Pins, supply straps and obstructions (section Outline and pins).
   * - Timing models
     - ``purcell_edp_hr_slow.lib`` and the same for ``lr`` and for ``typical`` and ``fast``, six in all
     - ``write_timing_model`` of modes hr and lr at each corner, one corner per session.

The timing models cover the two functional modes at the three corners of the
parasitics.

.. list-table:: Modes and corners of the timing models
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Corners
     - Model
   * - hr
     - slow, typical, fast
     - ``purcell_edp_hr_slow.lib``, ``purcell_edp_hr_typical.lib``, ``purcell_edp_hr_fast.lib``
   * - lr
     - slow, typical, fast
     - ``purcell_edp_lr_slow.lib``, ``purcell_edp_lr_typical.lib``, ``purcell_edp_lr_fast.lib``
   * - shift
     - none
     - The netlist, the parasitics and ``purcell_edp_shift.sdc`` instead.

Some of what these views carry is an estimate or leaves work to the SoC:

* The SRAM layouts, abstracts and timing views are the kit's.
  DRC and LVS take the macros as black boxes.
  The kit's fast SRAM model is characterized at 1.32 V and -55 C, and is used
  at the fast corner beside the standard cells' -40 C.
* The kit's extraction rules are nominal.
  Sign-off's slow and fast parasitics scale the capacitance by 1.12 and 0.88.
* The timing models carry no on-chip variation, because
  ``write_timing_model`` sets the SDC's 5% derates aside, so the SoC applies
  its own.
  They are written without port drivers, so the SoC's drivers count.
* ``VDD`` and ``VSS`` appear in the timing models as plain input pins without
  timing arcs.
* There is no model of mode shift.
  Scan timing at the SoC level uses the netlist, the parasitics and the shift
  SDC.
* ``make handoff-check`` compares the hr models at the slow and fast corners
  with the block's own timing at the ports.
  On route-8 (rel-7) they agree within 0.004 ns (clock-to-output of
  ``reg_rdata[27]`` at slow), and setup and hold agree within 0.0001 ns.
  The lr and typical models have not been compared.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal.
Its supply pins are the grid's TopMetal1 straps: vertical, 2.2 um wide, 23
for each net at a pitch of 75.6 um, ``VSS`` at x = 23.2 + k x 75.6 um and
``VDD`` at x = 61.0 + k x 75.6 um (k = 0 to 22), from y = 11.1 um to
1,168.2 um.
Inside, the Metal1 rails meet every TopMetal1 strap of their net through via
stacks.
Metal5 straps are only over the SRAMs, where they join the macros' Metal4
supply pins to TopMetal1.
The core has no Metal5 straps, and Metal5 there carries signals
(Purcell-EDP specification, section Power grid).

The SoC is assumed to run horizontal TopMetal2 straps over the block, ``VDD``
at y = 25 + k x 100 um and ``VSS`` at y = 75 + k x 100 um from the block's
lower edge, and to place vias down to TopMetal1 where each crosses a block
strap of its own net.
Sign-off feeds the grid at those crossings only: 23 x 12 = 276 ``VDD`` points
(y = 25 um to 1,125 um) and 23 x 11 = 253 ``VSS`` points (y = 75 um to
1,075 um).
``make power-sources`` writes them from the final database with this pitch and
these offsets, so a different SoC strap plan needs new values in
``flow/scripts/power_sources.py`` and a new IR run.
The static IR-drop limit is 3% per rail (36 mV at 1.2 V), the block's share of
the SoC's budget.
The drop in the SoC's own grid adds to it.

.. list-table:: Power figures, route-9 (run r9; route-8 in sign-off run rec-9 in brackets)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Static IR drop, ``VDD``, HR workload
     - 5.07 mV (0.42%) (4.86 mV)
   * - Static IR drop, ``VSS``, HR workload
     - 2.30 mV (0.19%) (2.31 mV)
   * - Power, HR workload
     - 87.75 mW (87.67 mW)

The power is sign-off's figure for the bench's HR workload at the typical
corner, over the workload's sustained traffic (36.6 us, from the first word
of the first shot to the last word of the last one).
The reset, the set-up writes and the drain of the last records are left out,
since their length follows the testbench's set-up and the fabric's
``rec_ready``, not the block.
Its switching activity comes from a run without cell delays, so glitch power
is left out.
The IR drop is sign-off's static figure, with ideal supplies at the 276
``VDD`` and 253 ``VSS`` points above.
The supply pins of the eight ``scan_out`` port buffers are connected after
routing, so their current is counted.

Scan
====

The block has eight mux-D scan chains, stitched by location after placement,
with 5,456 scan flops in all.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 5 hold core flops.
Chains 6 and 7 start on core flops and hold all the ``fab_clk`` flops at
their ends, behind a lockup latch (``scan_lockup_6``, ``scan_lockup_7``), so
that each chain ends on its own tree.
The flops clocked by the ADC clocks and the first stage of every synchronizer,
41 flops in all, are not scanned (Purcell-EDP specification, section Scan).

.. list-table:: Scan chains, route-8 (the flow's scan chain report of rel-7, traced on rel-7's netlist)
   :header-rows: 1
   :widths: 15 20 65

   * - Chain
     - Scan flops
     - Clock in the functional modes
   * - 0 to 5
     - 682 each
     - ``core``
   * - 6 and 7
     - 682 each
     - ``core``, then ``fab_clk`` behind the lockup latch

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``scan_mode``
     - High in test. ``scan_clk`` then drives both trees through the scan muxes, and the reset synchronizers pass ``rst_n`` straight through, so the tester changes ``rst_n`` only while the clocks are still. Low in functional operation.
   * - ``scan_enable``
     - High for the whole load and unload (mode shift). It is also the test enable of the gate in front of ``scan_clock_observe``, so the SoC holds it low in functional operation.
   * - ``scan_clk``
     - Shift clock, 25 MHz, with its own buffered trunk from the south pin to both scan muxes.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain data. With ``scan_mode`` low, ``scan_in`` is ignored and ``scan_out`` is low (Purcell-EDP interface, section Ports).
   * - ``scan_clock_observe``
     - Core clock after the scan mux, through a clock gate enabled by ``CONTROL.observe_enable`` or by ``scan_enable``.

``make scan-test`` in rel-7 traced all 5,456 scan flops on rel-7's netlist
and shifted every chain.

Only the shift is a timed mode (shift SDC).
A capture cycle in scan mode has no constraints of its own.

Resets
======

``rst_n`` is asynchronous and active low.
It asserts every domain at once, and each domain leaves reset through its own
synchronizer.
Its minimum length is 60 ns, four ``fab_clk`` cycles (Purcell-EDP
specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Domain
     - Clock
     - Leaves reset
   * - fabric
     - ``fab_clk``
     - On the second rising ``fab_clk`` edge after ``rst_n`` rises.
   * - clock mux
     - ``adc_hr``, ``adc_lr``
     - Each enable chain through a synchronizer on its own clock; the HR chain starts the core clock (Purcell-EDP specification, section Resets).
   * - core
     - ``core`` (``adc_hr`` after reset)
     - Two core edges after the core clock starts.

Until its domain is released, ``rec_valid``, ``reg_ack`` and ``afe_gain_step``
stay low and the input stage takes no word.
The order of the fabric and core releases follows the clocks' phases.
The SoC need not wait for either, because a register request made before the
fabric release is held and answered once the release has happened.
The template store and the shot buffers keep their contents through
``rst_n``, and every register and counter returns to its reset value.

Reset assertion at the outputs
------------------------------

The reset reaches each output a propagation time after ``rst_n`` falls:
through the synchronizer of the output's domain, whose asynchronous clear acts
at once, and that domain's reset buffer tree to the output register's clear.
The Purcell-EDP interface (section Reset) gives, for each output, the latest
time after the fall by which it is at its reset level: the slow-corner time
below plus 10%, rounded up to the next 0.1 ns. The testbench judges each
output from that time on.

.. list-table:: Reset propagation from rst_n to the outputs (make reset-timing on run r9's databases and sign-off's extractions, with the SDC's derates; the fast corner of the ECO is within 1 ps of route-9's)
   :header-rows: 1
   :widths: 22 22 14 14 14 14

   * - Output
     - Through
     - Slow, route-9 (ns)
     - Slow, ECO on route-9 (ns)
     - Fast, route-9 (ns)
     - Stated limit (ns)
   * - ``afe_gain_step``
     - core reset synchronizer
     - 6.525
     - 6.523
     - 2.575
     - 7.2
   * - ``rec_valid``
     - fabric reset synchronizer
     - 4.960
     - 4.960
     - 1.801
     - 5.5
   * - ``rec_data`` (worst bit 58)
     - fabric reset synchronizer
     - 7.189
     - 7.189
     - 2.608
     - 8.0
   * - ``rec_last``
     - fabric reset synchronizer
     - 5.458
     - 5.457
     - 1.982
     - 6.1
   * - ``reg_ack``
     - fabric reset synchronizer
     - 3.504
     - 3.504
     - 1.249
     - 3.9
   * - ``reg_rdata`` (worst bit 20)
     - fabric reset synchronizer
     - 5.768
     - 5.769
     - 2.127
     - 6.4

On route-8 (release run rel-10) the slow-corner times were 6.467, 4.991, 7.187,
5.513, 3.491 and 5.740 ns.

The times count from ``rst_n`` at the block's pin, driven by the SDC's
``sg13g2_buf_4`` with 15 fF on each output.
``scan_clock_observe`` has no clear arc to it: it goes low once the cleared
``observe_enable`` reaches its gate and the core clock stops.

Core-only reset
---------------

``CONTROL.core_reset`` resets the core alone.
It flushes the core at record boundaries and leaves the fabric side and the
settings as they are.
The SoC sets the bit and keeps taking records, because a record whose first
beat is at the port is finished first and the reset waits while ``rec_ready``
is low.
It then waits for ``STATUS.core_reset_done`` and clears the bit.
The minimum length of a core-only reset counts from
``STATUS.core_reset_done`` (Purcell-EDP specification, section Resets), and
the testbench clears the bit as soon as it reads it.
The AFE's next shot start waits until ``STATUS.armed`` is set again (same
section).
Shot numbers and the core counters start again from zero.

Open items
==========

The release carries the items that are still open when it is cut:

* Every sign-off check that the release run misses stands in the sign-off
  pending list (``signoff/pending``), one row each with its figure.
  The misses of route-10, in sign-off and in the project's own checks, are
  in the table below. The one row is the project's own timed mode-switch
  test, in its four runs (two seeds at each corner) on route-10's database
  in rel-11; route-8's figures (run tm13 and release runs rel-9 and rel-10)
  are given beside them.
* Fixes that have not yet been through a routed run, and checks that have not
  run, are in the README, section Open items.
* The estimates are those listed under Timing models.

.. list-table:: Misses of route-10 (release run rel-11)
   :header-rows: 1
   :widths: 20 60 20

   * - Item
     - Figure
     - Check
   * - Core clock low phase, routed netlist with SDF
     - Shortest low phase 3.515 ns (slow) and 3.544 ns (fast) at the core scan mux output, and 3.570 and 3.559 ns at ``scan_clock_observe``, short of 3.571 ns; at switches the same (route-8: 3.512, 3.541, 3.568 and 3.555 ns). Every error of the four runs is that check. With ADC clocks of exactly 50% the target needs equal rise and fall delays on the clock path to the picosecond; the block is not accepted on it until the statement of work's owner decides.
     - ``make mode-switch-timed``

Release
=======

Release 1.4 is a functional ECO (first released on route-8 by release runs
rel-9 and rel-10): the error counters ``SKIPPED_SHOTS``, ``DROPPED_RECORDS``
and ``OVERFLOW_SHOTS`` stop at 0xFFFF until ``rst_n`` or the core-only
reset, and ``ID`` reads 0x4544_5002.
Release run rel-11 built route-10 and the ECO on it with one ``make
signoff`` in a clean clone of commit 19523fc, whose layout stages were built
at 5c3bfaa up to the final passes and at 30dee29 from there, with the inputs
that 19523fc has. The ECO's outline, pins, clock tree and placement are
route-10's, with 19 cells added; its abstract is ``views/purcell_edp.lef``,
the base's, and its timing models are in ``views/eco/``. Its sign-off ends
SIGNOFF PASS (31 groups passed), with 84 nets rerouted against at most 93,
setup at +0.135 ns and hold at +0.061 ns.
Its register behaviour is stated in the patched copies of the specification
and interface that ``make eco-source`` builds (``build/eco/src/doc``);
``eco/README.md`` and the run records route-10 and Release 1.4 give the rest.

These notes describe route-10 with the testbench of commit ada712b, with the
stopped ``adc_lr_clk`` of section Stopped ADC clocks, the reset checks of all
six outputs, and the power over the sustained traffic.
Route-10 was built from commits e639fd7, 69d1e8f and 2c98f11 by release run
rel-11; route-9 by run r9, in the working checkout; route-8 from commit
9282d8e by release run rel-7.
Earlier releases and what each changed are listed in the run records, in
Releases.

