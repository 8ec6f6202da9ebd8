=============================
Purcell-EDP interface
=============================

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 10 25 6 6 13 40

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - west
     - ``adc_hr_clk``
     - in
     - 1
     -
     - HR word clock, 140 MHz.
   * - west
     - ``adc_lr_clk``
     - in
     - 1
     -
     - LR word clock, 100 MHz, asynchronous to ``adc_hr_clk``.
   * - west
     - ``afe_sample``
     - in
     - 40
     - ADC
     - Samples, lane ``j`` in bits ``10j+9:10j``, lane 0 earliest, unsigned.
   * - west
     - ``afe_overrange``
     - in
     - 4
     - ADC
     - Overrange bit of each lane.
   * - west
     - ``afe_shot_start``
     - in
     - 1
     - ADC
     - The word is the first of a shot.
   * - west
     - ``afe_channel``
     - in
     - 5
     - ADC
     - APD pixel of the shot, read with the shot start.
   * - west
     - ``afe_gain_step``
     - out
     - 1
     - core
     - Cut APD gain (section Gain step of the specification).
   * - east
     - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 75 MHz.
   * - east
     - ``rst_n``
     - in
     - 1
     -
     - Asynchronous reset, active low.
   * - east
     - ``rec_valid``, ``rec_data[63:0]``, ``rec_last``
     - out
     - 66
     - fab_clk
     - Record stream; a beat moves on a rising edge with ``rec_valid`` and ``rec_ready`` high.
   * - east
     - ``rec_ready``
     - in
     - 1
     - fab_clk
     - The fabric takes the beat.
   * - east
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 50
     - fab_clk
     - Register request, held until acknowledged.
   * - east
     - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 33
     - fab_clk
     - One-cycle acknowledge; read data valid with it.
   * - south
     - ``scan_clk``, ``scan_mode``, ``scan_enable``, ``scan_in[7:0]``
     - in
     - 11
     - scan_clk
     - Scan shift.
   * - south
     - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - Chain outputs.
   * - south
     - ``scan_clock_observe``
     - out
     - 1
     - core
     - Core clock after the scan mux, gated by ``CONTROL.observe_enable`` (or opened by ``scan_enable``, the gate's test enable).

The ADC inputs are sampled on the rising edge of the word clock in effect.
With ``scan_mode`` low, ``scan_in`` is ignored and ``scan_out`` is low.
``scan_enable`` is also the test enable of the gate in front of
``scan_clock_observe``, so the SoC must hold it low in functional operation
unless it wants the core clock at that port.

``adc_hr_clk`` must run whenever ``rst_n`` is high.
``adc_lr_clk`` may stop in its low phase while ``rst_n`` is low or while HR
is in effect (``STATUS.mode`` low), and must run again before ``CONTROL.mode``
requests LR.
It must never stop in its high phase (specification, section Clocking).

Port timing
===========

Each AFE port counts from the edge of the ADC clock in effect at the block's
pin. Each fabric port counts from the mean arrival of ``fab_clk`` at the
block's port registers, which is the pin's edge plus the block's insertion
delay (see the integration notes, section Clocks). The SDC gives the same
figures as input and output delays.
An input may change from the end of its hold until its latest valid time and
is then stable until the next edge. An output is valid from its latest valid
time until the next edge; that is the time at which the SoC, and the
testbench, read it.

.. list-table:: Latest valid time of each port after the clock edge
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - Hold after the edge (ns)
     - Latest valid time after the edge (ns)
   * - ``afe_sample``, ``afe_overrange``, ``afe_shot_start``, ``afe_channel``
     - ``adc_hr_clk``
     - 0.4
     - 3.2
   * - the same
     - ``adc_lr_clk``
     - 0.4
     - 4.5
   * - ``afe_gain_step``
     - ``adc_hr_clk``
     - 0.0
     - 4.6428 (2.5 before the next edge)
   * - ``afe_gain_step``
     - ``adc_lr_clk``
     - 0.0
     - 6.5 (3.5 before the next edge)
   * - ``rec_ready``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``fab_clk`` at the registers
     - 0.0
     - 6.0
   * - ``rec_valid``, ``rec_data``, ``rec_last``, ``reg_ack``, ``reg_rdata``
     - ``fab_clk`` at the registers
     - 0.0
     - 6.633 (6.7 before the next edge)

``scan_in`` and ``scan_out`` are timed on the scan clock in shift, with 40%
of its period (16 ns) on each side of the pin; ``scan_clock_observe`` is a
clock and has no valid time.

Reset
=====

``rst_n`` is asynchronous. Its fall clears every register of the block
through the reset synchronizers' asynchronous clear and the reset trees, so
the outputs reach their reset level a propagation time after the fall; its
rise is synchronized in each domain (specification, section Resets). The
table gives the latest time after ``rst_n`` falls at the pin by which each
output is at its reset level: the slow-corner time of the routed database's
reset path with the SDC's derates (OpenSTA on sign-off's extraction of
route-8, ``make reset-timing``), plus a margin of 10%, rounded up to the next
0.1 ns.

.. list-table:: Reset assertion at the outputs
   :header-rows: 1
   :widths: 30 20 25 25

   * - Output
     - Reset level
     - At it within (ns)
     - Slow corner, route-8 (ns)
   * - ``afe_gain_step``
     - low
     - 7.2
     - 6.467
   * - ``rec_valid``
     - low
     - 5.5
     - 4.991
   * - ``rec_data``
     - zero
     - 8.0
     - 7.187
   * - ``rec_last``
     - low
     - 6.1
     - 5.513
   * - ``reg_ack``
     - low
     - 3.9
     - 3.491
   * - ``reg_rdata``
     - zero
     - 6.4
     - 5.740

``scan_clock_observe`` goes low once the cleared ``observe_enable`` reaches
its gate and the core clock stops; no clear arc reaches it, so it has no
figure here. ``scan_out`` follows ``scan_mode`` and is low with it.

Record stream
=============

A beat transfers on a rising edge of ``fab_clk`` where ``rec_valid`` and
``rec_ready`` are both high.
Once ``rec_valid`` is high it stays high, with ``rec_data`` and ``rec_last``
unchanged, until the beat transfers.
The fabric may hold ``rec_ready`` low for any time.
The record and raw-window formats are in the specification, section Records.

Register port
=============

A request starts on a rising edge of ``fab_clk`` with ``reg_req`` high while
no request is in progress.
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be held with ``reg_req``
until ``reg_ack``.
``reg_ack`` is high for exactly one cycle; on a read ``reg_rdata`` is valid
in that cycle and zero otherwise.
On the edge where ``reg_ack`` is high the SoC may lower ``reg_req`` or
present the next request; ``reg_req`` high in the cycle after an acknowledge
is a new request.
A register in the fabric domain answers in the second cycle of the request.
A template or counter access crosses into the core and answers after a few
cycles of each clock; it waits while the core clock is stopped for a mode
switch.
An address that is not listed reads zero and ignores writes.
Fields not listed read zero.

.. list-table:: Registers (word addresses)
   :header-rows: 1
   :widths: 12 22 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4544_5001.
   * - 0x0001
     - ``CONTROL``
     - RW
     - [0] ``mode`` (1 requests LR), [1] ``window_enable``, [2] ``core_reset``, [3] ``observe_enable``. Reset 0.
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] ``mode`` in effect (1 LR), [1] ``armed``, [2] ``core_reset_done``, [3] ``settings_pending``.
   * - 0x0010 + 8m
     - ``GAIN``
     - RW
     - [9:0] ``gain_threshold`` (reset 900), [23:16] ``gain_hold`` (reset 16).
   * - 0x0011 + 8m
     - ``CFAR_SCALE``
     - RW
     - [7:0] ``cfar_scale``, 1/16 units (reset 48, which is 3.0).
   * - 0x0012 + 8m
     - ``CFAR_OFFSET``
     - RW
     - [18:0] ``cfar_offset``, signed (reset 256).
   * - 0x0013 + 8m
     - ``START_THRESHOLD``
     - RW
     - [18:0] ``start_threshold``, signed (reset 4,096).
   * - 0x0014 + 8m
     - ``SPLIT``
     - RW
     - [15:0] ``split_delta`` (reset 256).
   * - 0x0015 + 8m
     - ``BUFFER``
     - RW
     - [1:0] ``buffer_shift`` (reset 2).
   * - 0x0020
     - ``SHOTS``
     - RO
     - [15:0] accepted shot starts, wrapping (core).
   * - 0x0021
     - ``SKIPPED_SHOTS``
     - RO
     - [15:0] shots not analysed (core).
   * - 0x0022
     - ``DROPPED_RECORDS``
     - RO
     - [15:0] records that did not fit in the record FIFO (core).
   * - 0x0023
     - ``OVERFLOW_SHOTS``
     - RO
     - [15:0] analysed shots with more than eight returns (core).
   * - 0x0100 + 2a + h
     - ``TEMPLATE``
     - RW
     - Template word ``a = {mode, channel}`` (``m`` = 0 HR, 1 LR), half ``h`` (0: bits 31:0, 1: bits 63:32) (core).

``m`` is 0 for HR and 1 for LR.
A write to ``CONTROL`` bits 0 and 1 or to a per-mode setting is staged and
applied as the specification's section Settings describes; ``core_reset`` and
``observe_enable`` act at once, through synchronizers.
Every ``CONTROL`` write counts as a settings write, so it waits (no
``reg_ack``) while an earlier settings update is still pending.
A settings register reads back the value written, also while its update is
pending.
The core counters and the template store are read and written through the
core handshake; the counters are cleared by ``rst_n`` and by the core-only
reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Template write and a shot-start read, same cycle
     - The shot-start read has the macro; the write is served in the next cycle without a shot-start read. The shot uses the old word.
   * - Template read-back and a shot-start read in adjacent cycles
     - Each read is captured in its own register at the edge after the macro was clocked, so neither sees the other's word.
   * - Settings write while a shot is open
     - Staged; applied when no shot is open and the first pass is idle. A second settings write waits for the first to apply.
   * - ``CONTROL.mode`` write while a shot is open
     - The switch starts when the shot has closed and the first pass is idle.
   * - ``CONTROL.mode`` write of the mode already in effect
     - No clock change; an armed input stage stays armed, and one disarmed since ``rst_n`` arms when the request is applied.
   * - Core-only reset while a record is leaving
     - A record whose first beat is at the port is finished first; no record is cut.
   * - Core-only reset while the second pass writes a record into the FIFO
     - The record is completed in the FIFO and is then cleared with it, unless its first beat has already left.
   * - Register access during a mode switch
     - Fabric-domain registers answer as usual; core accesses wait until the core clock runs again.
   * - Shot start while disarmed
     - Ignored; the words are not stored.
