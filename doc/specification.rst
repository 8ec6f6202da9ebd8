=====================================
Purcell-EDP waveform echo detector
=====================================

Purcell-EDP finds the returns in the waveform of one APD pixel per laser shot.
The AFE delivers one word per core cycle, four 10-bit samples with an
overrange bit each.
The block filters the samples against the pixel's template, compares every
filtered sample with a one-sided CFAR threshold, lists up to eight returns per
shot while the words stream in, and after the shot measures each return
(range in 1/64 sample, amplitude, width) and sends a 64-bit detection record,
optionally followed by a 32-sample raw window, to the SoC fabric.
A gain-step flag goes back to the AFE within two core cycles of a strong
sample.

The block is one flat level, ``purcell_edp``, in IHP SG13G2.
It has about 31,000 standard cells and seven SRAM macros.
The core clock is the AFE's word clock: 140 MHz in HR mode (560 MS/s) and
100 MHz in LR mode (400 MS/s).
The fabric side runs on ``fab_clk`` at 75 MHz.
Ports and registers are listed in the interface specification.

Terms
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - word
     - One AFE transfer: samples ``x[4w+0]`` to ``x[4w+3]`` in lanes 0 to 3, lane 0 earliest.
   * - shot
     - The words from an accepted shot start, at most 256 (word index ``w`` = 0 to 255, sample index ``n = 4w + lane`` = 0 to 1023).
       A shot has ``L`` words (``L`` = 256 unless the next shot start comes earlier) and ``N = 4L`` samples.
   * - shot mode
     - The mode in effect when the shot start was accepted. Every setting applied to the shot is that mode's.
   * - return
     - A group of consecutive detected samples, split at valleys (section First pass).
   * - pair
     - One raw buffer and one filter buffer (A or B), with the return list bank of the same letter.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Use
   * - ``TAPS``
     - 8
     - Template taps, 4-bit signed coefficients. Set from the first synthesis, where 8 taps came nearest to the 31,000-cell estimate (runs, first synthesis).
   * - ``WINDOW``
     - 32
     - CFAR window, samples.
   * - ``GUARD``
     - 8
     - CFAR guard cells between the window and the cell under test, samples.
   * - ``RETURNS``
     - 8
     - Returns per shot in the return list and in the records.
   * - ``RECORD_FIFO_DEPTH``
     - 256
     - 64-bit entries of the record FIFO. Two more beats wait in the FIFO's read stages, so a stalled stream holds 258 entries before a record is dropped.

Matched filter
==============

The template of channel ``c`` in mode ``m`` is the 64-bit word at template
address ``{m, c}``.
Coefficient ``k`` is the signed 4-bit field ``t[4k+3:4k]`` (``-8`` to ``7``),
for ``k`` = 0 to ``TAPS-1``; fields above ``4*TAPS-1`` are ignored.
The raw sample ``x[n]`` is unsigned (0 to 1023).
The filter output is the full-width signed sum

.. math::

   y[n] = \sum_{k=0}^{TAPS-1} c_k \, x[n-k], \qquad x[n-k] = 0 \text{ for } n-k < 0

so the delay line is cleared at each shot start and no sample of the previous
shot (or of another pixel) reaches the first outputs.
With 8 taps ``y`` lies within ``-65,472`` to ``57,288``; the datapath carries
19 bits signed, which holds 16 taps.
Range is measured at the filter output; the template's own delay (the index of
its centroid) is the SoC's to subtract.

The filter buffer holds the scaled word

.. math::

   y_{16}[n] = \mathrm{sat}_{16}\left(y[n] \gg s\right)

where ``s`` is the shot mode's ``buffer_shift`` (0 to 3), ``>>`` is an
arithmetic shift (floor), and ``sat16`` clamps to ``-32,768`` to ``32,767``.
The CFAR and the first pass use the full-width ``y``; the second pass uses
``y16``.

CFAR
====

The noise estimate of a cell under test ``n`` comes from the ``WINDOW``
samples that precede it, beyond ``GUARD`` guard cells:

.. math::

   S[n] = \sum_{i=n-GUARD-WINDOW}^{n-GUARD-1} y[i], \qquad
   \mu[n] = S[n] \gg 5, \qquad
   T[n] = \left( (\mu[n] \cdot a) \gg 4 \right) + b

with ``a`` the shot mode's ``cfar_scale`` (unsigned, 1/16 units), ``b`` its
``cfar_offset`` (signed) and arithmetic shifts.
While the window reaches before the shot start (``n < 40``, the first ten
words) the threshold is the shot mode's ``start_threshold`` instead, so no
sample of the previous pixel enters the estimate.
A sample is detected when ``y[n] > T[n]`` (signed compare).

For lane 0 of word ``w`` the window is exactly words ``w-10`` to ``w-3``, so
the window sum moves by one whole word per cycle:
``S0[w+1] = S0[w] + Y[w-2] - Y[w-10]``, where ``Y`` is a word's four-sample
sum.
The loop holds one adder; the difference ``Y[w-2] - Y[w-10]`` is formed
outside it.
Lanes 1 to 3 add the first ``j`` samples of word ``w-2`` and drop the first
``j`` samples of word ``w-10``.
All four cells of a word are decided in the same cycle.

First pass: return detection
============================

Returns are found while the shot streams in, sample by sample in index order,
with the shot mode's ``split_delta`` ``D`` (unsigned).
The state is: ``open``, ``falling``, ``start``, ``peak``, ``peak_first``,
``peak_last``, ``valley``, ``valley_index`` and ``overrange``.
For each sample ``n`` with detection ``d[n]``, filter output ``y = y[n]`` and
overrange span ``o = o[n-TAPS+1] | ... | o[n]`` (the overrange bits of every
raw sample that the filter output ``y[n]`` takes in, within the shot):

1. ``d[n] = 0``: if a return is open it is listed with ``end = n-1``, and
   ``open`` is cleared.
2. ``d[n] = 1`` and no return open: a return opens with ``start = n``,
   ``peak = y``, ``peak_first = peak_last = n``, ``falling = 0``,
   ``overrange = o``.
3. ``d[n] = 1``, a return open and ``falling = 0``:

   * ``y > peak``: ``peak = y``, ``peak_first = peak_last = n``;
   * ``y = peak``: ``peak_last = n``;
   * ``peak - y > D``: ``falling = 1``, ``valley = y``, ``valley_index = n``;
   * then ``overrange |= o``.

4. ``d[n] = 1``, a return open and ``falling = 1``:

   * ``y < valley``: ``valley = y``, ``valley_index = n``, then ``overrange |= o``;
   * ``y - valley > D``: the open return is listed with ``end = valley_index``
     (its ``overrange`` covers samples ``start`` to ``n-1``), and a new return
     opens with ``start = valley_index + 1``, ``peak = y``,
     ``peak_first = peak_last = n``, ``falling = 0``, ``overrange = o``;
   * otherwise ``overrange |= o``.

5. After the last sample of the shot (``n = N-1``) an open return is listed
   with ``end = N-1``.

So two overlapping returns are split at the valley between them as soon as
the signal has risen ``D`` above it, and a wide return costs the second pass
no more than a narrow one.
The list takes the first ``RETURNS`` returns of the shot in this order, which
is range order.
A ninth return sets the shot's ``more`` flag and is otherwise dropped.
Up to three returns can be listed in one cycle.

Each entry holds ``start``, ``end``, ``peak_first``, ``peak_last`` (10 bits
each), ``peak`` (19 bits) and ``overrange``.
A bank also holds the shot's channel, mode, shot number, return count and
``more`` flag.

Second pass: measuring a return
===============================

For each listed return, in list order, the second pass reads the filter words
that hold samples ``p-1``, ``p`` and ``p+1`` with ``p = peak_first`` and
``q = peak_last``, giving ``a = y16[p-1]``, ``b = y16[p]`` and
``c = y16[p+1]``.
A sample outside the shot (``p = 0`` or ``p = N-1``) is not read.

The return is **saturated** when ``overrange`` is set, or when ``a``, ``b``
or ``c`` (those read) equals ``-32,768`` or ``32,767``.

Range, in 1/64 sample from the shot's first sample:

* saturated, or ``q != p`` (a plateau): ``R = 32 (p + q)``, the plateau's
  midpoint;
* otherwise, ``p = 0`` or ``p = N-1``: ``R = 64 p``;
* otherwise, with ``num = c - a`` and ``den = 2b - a - c``: ``R = 64 p + f``,
  where ``f = 0`` if ``den <= 0``, else
  ``f = sign(num) * min(32, floor(32 |num| / den))``.

The quotient comes from a serial restoring divider (six quotient bits), which
never sees a zero or negative divisor.
Amplitude is ``b``.
Width is ``end - start + 1`` samples, held at 1,023.

Records
=======

A record is one 64-bit word, followed by eight raw-window beats when
``window_enable`` was set at the shot's start (it is kept with the shot's
return-list bank).
``rec_last`` marks the last beat of a record.

.. list-table:: Detection record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - channel
     - ``afe_channel`` at the shot start.
   * - 58:56
     - index
     - Return index in the shot, 0 to 7, in range order.
   * - 55:40
     - range
     - ``R``, unsigned, 1/64 sample from the shot's first sample.
   * - 39:24
     - amplitude
     - ``b``, signed.
   * - 23:14
     - width
     - Samples, held at 1,023.
   * - 13
     - saturated
     - See section Second pass.
   * - 12
     - more
     - Set on the record of index 7 when the shot had more than eight returns.
   * - 11
     - window
     - Eight raw-window beats follow.
   * - 10
     - mode
     - Shot mode, 1 for LR.
   * - 9:8
     - reserved
     - Zero.
   * - 7:0
     - shot
     - Shot number: accepted shot starts (skipped shots included) since ``rst_n`` or the core-only reset, modulo 256, the first being 0.

The raw window is the eight shot words from word
``ws = max(0, min((p >> 2) - 4, 248))``, in order.
Beat ``k`` carries word ``ws + k``; lane ``j`` sits in bits
``16j+15:16j`` as ``{4'b0, d[n], o[n], x[n]}`` (sample in bits 9:0,
overrange in bit 10, detection in bit 11).
A word at or beyond ``L`` (a short shot) is sent as zero.

A shot's records leave in index order, and every record of shot ``N`` leaves
before any of shot ``N+1``.
A shot with no return sends nothing.
A record enters the record FIFO only if it fits whole (one entry, or nine with
a window); otherwise it is dropped and the dropped-record counter counts it.

The FIFO's write port is registered twice, at the mouth of the FIFO channel
and beside each macro's pins, because the write nets run up to 1.4 mm along
the channel (163 slew and 105 capacitance misses at the slow corner in the
first routed run).
A beat reaches the macros two core cycles after the second pass writes it,
and the pointer that the read side sees moves in the same cycle, so a beat is
never read before it is in the macros.
The write has no latency requirement; the stages add about 15 ns at HR from a
write to the beat at the port.

Pipeline
========

Edges are counted in core cycles from the edge that captures a word in the
AFE register (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - AFE register (the 50 input bits, nothing ahead but hold buffers); template address ``{mode, afe_channel}`` on a shot start.
   * - 1
     - Gain compare registered; template macro clocked for the shot-start read.
   * - 2
     - ``afe_gain_step`` launches; template word captured at the macro's pins.
   * - 3
     - Template word registered at the mouth of the template channel.
   * - 4
     - Coefficients loaded into the four per-phase copies; the shot's first word enters the filter, delayed four stages to match.
   * - 5 to 7
     - Filter partial products and carry-save stages; ``y`` registered at 7.
   * - 8 to 9
     - CFAR cell sums and threshold at 8, compare at 9, where each word leaves with its detection bits.
   * - 10
     - Shot-buffer writes of the raw word (with its detection bits) and the filter word; return tracker compares.
   * - 11 to 12
     - Return tracker state; list entries and the bank's ready flag at 12.

The template read at edge 1 is captured at edge 2 into a register that only
shot-start reads load.
A register-port read of the template macro uses its own capture register, so
an access served in the cycle after a shot-start read cannot replace the
shot's template, and a shot-start read cannot change a read-back.

Shot timing and buffer pairs
============================

A shot start may follow the previous one by fewer than 256 words and closes
that shot early; at 256 words or more every shot is analysed.
A shot closes after its 256th word, or at an earlier accepted shot start;
words after the 256th are neither stored nor analysed.

Each shot takes the pair that the last analysed shot did not use.
The pair is checked at the shot's first buffer write, not at its shot start.
If the second pass still holds that pair, the shot is not analysed: it is
counted in ``SKIPPED_SHOTS``, sends no record, and leaves the pair choice as
it was.
A pair is held from its shot's first buffer write until the second pass
releases it, also while its bank waits for the second pass.
Its words are still taken, and gain step still works.

The first pass lists the last return of shot ``K`` at edge 12 of the shot's
last word, and the second pass takes the bank one cycle later, so at 256-word
spacing it runs from cycle 13 of shot ``K+1``.
It may spend at most 30 cycles a return.
The second pass as built takes 19 cycles a return with a window (two
filter-word reads, six divider cycles, the record and eight window beats) and
14 without, so eight returns end by cycle 13 + 8 x 19 = 165 of shot ``K+1``,
and at the 30-cycle bound by cycle 253.
The pair is released three cycles after the second pass issues its last
buffer read, once that read's data is captured, and so before shot ``K+2``
makes its first buffer write at cycle 256 + 10 of shot ``K+1``.
For example, after a shot of eight returns with windows, a following shot
closed early after 157 words or fewer leaves the third shot skipped, and one
of 158 words or more lets it be analysed.
After a shot of R returns, a following shot of at least 19R + 6 words with
windows (158 for eight), or 14R + 4 words without, lets the third shot be
analysed.
A shot closed early by the next shot start is analysed the same way; a
further early shot start can then find its pair still held and is skipped.

Gain step
=========

``afe_gain_step`` rises when any raw sample of the AFE register exceeds the
mode's ``gain_threshold`` (unsigned compare), or any overrange bit is set.
The compare is registered at edge 1 and the flag launches at edge 2, so the
latency from the edge that captures the word to the edge that launches the
flag is 2 core cycles, against the limit of 8.
The flag is high for ``gain_hold`` cycles from its launch at edge 2 of the
last word that raised it; ``gain_hold = 0`` disables it.
The threshold follows the mode in effect (the mux's state), since the input
stage is the only unit that does not use the shot mode.
The flag is held low while the input stage is not armed, and from arming
until the first accepted shot start after it, whose own samples count.
Disarming clears the hold count.

Modes and mode switch
=====================

The SoC requests a mode by writing ``CONTROL.mode``.
The request reaches the core with the other settings (section Settings) and
is applied as soon as no shot is open and the first pass holds no word of a
shot.
The core then disarms the input stage and drives the clock mux select.
The glitch-free mux stops the running ADC clock at a low phase, and after two
cycles of the other clock through its enable chain, starts that one.
No core clock phase is shorter than the shorter half-period of the two ADC
clocks (3.571 ns).
When the mux's state, synchronized into the core, equals the request, the
input stage arms again, and ``STATUS.mode`` (taken from the enable flops and
synchronized to ``fab_clk``) shows the new mode.

The SoC waits for ``STATUS.mode`` before it starts the AFE's next line on the
new clock, and the AFE holds shot start and overrange low until then.
While disarmed the input stage ignores shot start and holds gain step low.
The second pass and the record FIFO finish earlier shots under the new clock.
Each shot carries its own mode through the filter, CFAR, first pass and
second pass, so a shot that closes just before a switch is judged with its
own thresholds even though its last words reach the CFAR after the clock has
changed.

After ``rst_n`` the mux selects HR and the input stage is disarmed until the
SoC writes ``CONTROL`` and that request has been applied.
So LR words that still arrive on ``adc_lr`` while the mux runs on ``adc_hr``
after a reset are never taken as a shot, and cannot raise gain step.
The AFE must be quiet from ``rst_n`` until ``STATUS.armed`` is set.

Settings
========

The per-mode settings, ``window_enable`` and ``CONTROL.mode`` are written on
``fab_clk`` into staging registers.
A write marks an update pending (``STATUS.settings_pending``), and the core
copies all staged values in one cycle when no shot is open and the first pass
is idle, then acknowledges through a request/acknowledge handshake.
A further settings write while an update is pending is held (no
``reg_ack``) until the pending update has been applied.
So a shot never sees a setting change in its middle, and a new setting takes
effect with the next accepted shot start.
During sustained traffic with no gap between shots, an update waits for the
end of the line.

Resets
======

``rst_n`` resets every domain together: asynchronous assertion, and release
synchronized per domain (core, ``fab_clk``, and the two ADC clocks for the
mux enable chains).
Its minimum length is 60 ns, four ``fab_clk`` cycles.
During it and until each domain's release, ``rec_valid`` and ``reg_ack`` are
low, ``afe_gain_step`` is low, and the input stage takes no word; each output
reaches its reset level within the propagation time that the interface gives
(section Reset), counted from the fall of ``rst_n``.
The fabric domain leaves reset on the second rising edge of ``fab_clk`` after
``rst_n`` rises.
The core clock starts on the fifth ``adc_hr`` rising edge after ``rst_n``
rises (the sixth if ``rst_n`` rises within the synchronizer's setup time):
two edges release the HR chain's reset synchronizer and two more pass its
enable flops.
The core domain leaves reset two core edges later.
A register request made before the fabric domain's release is held by the
SoC and answered as usual once the release has happened, so its latency
counts from the release.
Template contents and the shot buffers are kept; every register and counter
returns to its reset value.

The core-only reset is ``CONTROL.core_reset``.
It flushes the core at record boundaries and leaves the fabric side and the
settings as they are:

1. the input stage stops accepting shot starts, and the second pass starts no
   further record;
2. the FIFO's read side finishes any record whose first beat is at the port
   (``rec_valid`` high), then clears its read pointer and acknowledges (read
   side first); while the fabric holds ``rec_ready`` low the reset waits;
3. the core clears the write pointer, the shot state, both return-list banks,
   the second pass and the core counters, and sets ``STATUS.core_reset_done``;
4. the SoC clears ``CONTROL.core_reset``; the core leaves reset, arms the
   input stage again and clears ``STATUS.core_reset_done``.
   The AFE's next shot start waits until ``STATUS.armed`` is set; an earlier
   one is ignored.

The minimum length of a core-only reset counts from ``STATUS.core_reset_done``.
Only ``rst_n`` clears the FIFO pointers asynchronously.

Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Period
     - Source
     - Drives
   * - ``adc_hr``
     - 7.1428 ns
     - west pin
     - HR enable chain of the clock mux; master of ``core`` in HR.
   * - ``adc_lr``
     - 10.0 ns
     - west pin
     - LR enable chain; master of ``core`` in LR.
   * - ``core``
     - 7.1428 or 10.0 ns
     - scan mux output
     - Every core flop and the core-side clock pins of all seven macros.
   * - ``fab_clk``
     - 13.333 ns
     - east pin
     - Register port, record FIFO read side (port B of both 2P macros).
   * - ``scan_clk``
     - 40 ns
     - south pin
     - Every scan flop in mode shift.

The two ADC clocks enter at the middle of the west edge and run on a buffered
trunk to the clock mux, which is placed at the centroid of the core sinks.
The mux is two enable chains of two flops each, one kit clock gate per clock
and an OR cell; a scan mux behind it selects ``scan_clk`` in scan mode.
The generated clock ``core`` is defined at that scan mux's output.
``fab_clk`` has its own scan mux.

The insertion budget from the ADC pin to a core sink is 2.7 ns at the slow
corner: 0.5 ns on the trunk to the mux, 0.7 ns through the clock gate, the OR
and the scan mux, 1.3 ns in the tree below the mux, and 0.2 ns of margin.
Skew must stay within 0.6 ns.
The tree uses clusters of at most eight sinks within 60 um, because Liberty
limits every IHP cell to a fanout of eight; the trunks get no buffers at a
fixed distance, which would add levels.
The ADC-domain flops (the enable chains and their reset synchronizers) sit
with the clock gates at the mux, so the trunk from the west pins does not
branch.
``scan_clk`` has its own buffered trunk from the south pin to both scan muxes.

AFE inputs and ``afe_gain_step`` are timed against the clock edge at the pin,
since the AFE specifies them there.
The insertion delay therefore adds to the input hold requirement: with 0.4 ns
of hold margin from the AFE and an insertion of up to 2.7 ns, every one of
the 50 AFE input bits needs hold buffers at the fast corner.
The output path has 7.1428 - 2.5 = 4.64 ns in HR, from which the insertion
delay (about 2.5 ns) and the clock-to-output of the flag flop leave about
1.5 ns of wire, so the gain step sits beside the west pins.
The fabric ports are timed against the mean clock arrival at their registers,
because the SoC balances ``fab_clk`` to them.
Scan ports use 40% of the scan period against the pin.
``scan_clock_observe`` is a generated clock on its port and is not part of
the insertion and skew figures.

The core runs on one ADC clock at a time, and ``adc_lr_clk`` may stop.
It may stop in its low phase while ``rst_n`` is low or while HR is in effect,
and stay stopped while the core runs in HR.
It must run again before the SoC requests LR.
``rst_n`` clears the LR enable chain and its reset synchronizer without an
``adc_lr_clk`` edge, so after a reset in LR the HR chain starts the core clock
as usual.
The LR chain's synchronizer is released on the second ``adc_lr_clk`` edge
after the clock runs again.
``adc_lr_clk`` must never stop in its high phase.
While LR is in effect, its gate's latch is closed during the high phase and
holds the core clock high until ``adc_lr_clk`` falls, even through ``rst_n``,
so the core would stay in reset.
``adc_hr_clk`` must run whenever ``rst_n`` is high, because the core clock
starts from the HR chain after every reset.

Crossings use two-flop synchronizers: the FIFO's Gray pointers, the
request/acknowledge bits of the settings update, the core access and the
core-only reset, the status bits and the mux enables.
Held data crosses qualified by them.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 7.0
ns with ``set_false_path -hold``.

Floorplan
=========

The core is sized so that the synthesized standard-cell area plus the macro
area fills 56% of it, with a 1.5:1 outline, long side east-west.
The outline was fixed at RTL freeze and does not follow later synthesis
results.
The frozen netlist (8 taps) has 554,027 um2 of cells without the ABC buffers,
which the floorplan step removes, and the macros take 571,083 um2, so the core
needs ``(554,027 + 571,083) / 0.56 = 2,009,125`` um2.
At 1.5:1 that is ``sqrt(2,009,125 / 1.5) = 1,157.3`` um tall, which rounds
down to 306 rows (1,156.68 um), and 1,736.16 um wide (3,617 sites).
The die adds 9.6 um at the east and west edges and 11.34 um (three rows) at
the north and south edges for the pins: 1,755.36 x 1,179.36 um, 2,070,201 um2,
aspect 1.488.
The limits hold the die at 2,071,000 um2 at most, with an aspect between 1.485
and 1.515.

.. list-table:: Macros
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Macro
     - Use
     - Width (um)
     - Height (um)
     - Area (um2)
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - raw A, raw B
     - 596.48
     - 118.78
     - 2 x 70,850
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - filter A, filter B
     - 784.48
     - 118.78
     - 2 x 93,181
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - template store
     - 784.48
     - 64.36
     - 50,489
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - record FIFO Q0, Q1
     - 702.83
     - 136.97
     - 2 x 96,267

The macro area is 571,083 um2.
With about 500,000 um2 of cells the core is
``sqrt(1,071,083 / 0.56 / 1.5) = 1,129`` um tall and 1,694 um wide.
The macros have their signal pins on the bottom edge on Metal2, and Metal1
to Metal4 are blocked over them, so no signal crosses a macro row.
Four rows run along the long edges with their pins toward the core.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 20 35 15 30

   * - Row
     - Macros
     - Orientation
     - Position
   * - north outer
     - record FIFO Q0, Q1
     - R0
     - east end, channel open to the east at the fabric pins
   * - north inner
     - raw A, filter A
     - R0
     - west end
   * - south inner
     - raw B, filter B
     - MX
     - east end
   * - south outer
     - template store
     - MX
     - west end, channel open to the west beside the filter

The outer rows reach the core through channels of at least 80 um.
Each outer row and its inner row are pushed to opposite ends, so that the
channel opens where its logic sits.
Halos are 20 um on a macro's pin edge and 10 um on the others.
The band between the inner rows is about 470 um tall.
The datapath runs west to east through it: input stage, gain step, filter and
CFAR beside the AFE pins; the shot-buffer write path and the second pass in
the middle, between the pin edges of both buffer pairs; the record builder,
the FIFO write side, the register port and the synchronizers at the east.

No net can cross a macro row, and the global router takes no detour of several
hundred microns round one, so the placement keeps every net on one side.
Soft placement blockages cover the dead ends behind both inner rows: the north
channel and the pocket west of the record FIFO, and the south channel with the
space under the south inner row's east end.
Before global placement, the FIFO's write stage beside the pins is put under
the pin that each flop drives, and the mouth stage on a grid at the channel's
opening, so that the nets between them run along the channel.
After global placement, each tie cell of a macro pin is moved next to its pin,
and the other cells on the record FIFO's pins (the read side) are moved east
of the north inner row, where their nets run along the channel and turn south
at its opening.

Every ``fab_clk`` register (the register port, the FIFO read side and the
record outputs) is placed before global placement on a grid along the east
edge, between the FIFO channel's opening and the register pins, and held
there while the rest is placed round it.
Left to the placer, the register port's settings registers follow the core
logic that reads them and land 1.4 mm west of the fabric pins, so the
``fab_clk`` tree spanned the die (0.98 ns of skew in the first routed run).
The settings reach the core as held data across the crossing, whose 7.0 ns
bound leaves room for the longer wires.

Power grid
==========

The grid has Metal1 followpins and TopMetal1 vertical straps, 2.2 um wide at
a pitch of 75.6 um for each net.
Every rail reaches every TopMetal1 strap of its net through a via stack.
Over each macro, Metal5 straps 2.0 um wide at a 12 um pitch cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1
straps above.
The core has no Metal5 straps, so Metal5 is left to the east-west signal
routes.
The block's supply pins are the TopMetal1 straps.
TopMetal2 belongs to the SoC, and nothing of the block is drawn on it.

The SoC is assumed to run horizontal TopMetal2 straps over the block, VDD and
VSS alternating, each net at a pitch of 100 um.
The VDD straps are assumed at y = 25 um + k x 100 um and the VSS straps at
y = 75 um + k x 100 um, measured from the block's lower edge.
The block is fed where those straps cross its TopMetal1 straps, and static
IR drop is judged with sources at those crossings only.
These are the only points where the SoC's grid can come down to the block:
the block owns everything below TopMetal2, and the SoC's via stacks can land
only on a TopMetal1 strap of the same net.
Feeding the whole length of every strap would hide the drop along TopMetal1
between two SoC straps.
The limit is 3% per rail (36 mV at 1.2 V), the block's share of the SoC's
budget.

The straps are sized from that budget.
We take 100 mW for the HR workload as the design value, which is above the
87.7 mW that sign-off measures on route-8 over the workload's sustained
traffic, and spread it evenly over the core (2.008 mm2), which gives 41.5 nA
per um2 at 1.2 V.
The drop has two parts, and both grow with the square of a span that is fed
from both ends:

.. list-table:: Static drop per rail at 100 mW
   :header-rows: 1
   :widths: 30 25 25 20

   * - Part
     - Resistance
     - Current
     - Drop
   * - Metal1 rail, 75.6 um between straps
     - 0.135 ohm/sq / 0.44 um = 0.307 ohm/um
     - one row, 3.78 um x 41.5 nA/um2 = 0.157 uA/um
     - 0.034 mV
   * - TopMetal1 strap, 100 um between feeds
     - 0.021 ohm/sq / 2.2 um = 0.0095 ohm/um
     - one column, 75.6 um x 41.5 nA/um2 = 3.14 uA/um
     - 0.037 mV

Each span drops ``i r L^2 / 8``.
The sum, about 0.07 mV, is 0.2% of the budget, so straps on Metal5 would buy
nothing that the budget needs, and the Metal5 share in the core is zero.
The TopMetal1 pitch is kept at 75.6 um so that no rail segment is long and
every SoC strap has a TopMetal1 strap within 38 um; TopMetal1 carries no
signal, so its density costs no routing.
What sign-off measures on top of this estimate is the via stacks, the SRAMs'
local currents and the real activity of the HR workload.
On route-8 it gives 87.7 mW and a worst static drop of 4.86 mV on VDD and
2.31 mV on VSS (0.41% and 0.19%), with the activity of the workload's
sustained traffic (run rec-9).

Scan
====

Every core and fabric flop is a mux-D scan flop (``sg13g2_sdfrbpq_1``),
except the flops clocked by the ADC clocks (the mux enable chains and their
reset synchronizers) and the first stage of every synchronizer, 41 flops in
all.
The scan flops are swapped after the floorplan and stitched by location
after global placement into eight chains of equal length: six of ``core``
flops, and two that hold all ``fab_clk`` flops, topped up with core flops
ahead of a lockup latch, so that each chain ends on its own tree.
No chain ends on a synchronizer's first stage.
In ``scan_mode`` every flop is clocked by ``scan_clk`` through the scan
muxes, and the reset synchronizers pass ``rst_n`` through.
Every chain starts on core flops, so in the functional modes every
``scan_in`` is budgeted on the core clock.
Mode ``shift`` is the load and unload of the chains: the tester holds
``scan_mode`` and ``scan_enable`` high throughout it.
Every input's hold is timed against ``scan_clk`` at the pin in that mode, so
the AFE, fabric and scan inputs carry hold delay for the insertion of the
tree, and the crossings between the core and ``fab_clk`` trees carry at least
0.5 ns.
The observation gate's test enable is ``scan_enable``.
The ADC clock gates have their test enable tied low, because in scan mode the
core clock bypasses them, and a test enable raised in functional mode would
open both and join two unrelated clocks.
