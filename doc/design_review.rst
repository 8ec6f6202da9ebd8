=========================
Purcell-EDP design review
=========================

The plan was reviewed against the statement of work by working concrete
cases through it by reading and calculation.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it.
A test named here is a run of the top-level testbench (``+test=NAME``) unless
stated otherwise; its status is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The SoC ends an HR line and moves the AFE to LR while the block still waits for the second pass, so LR words are captured on ``adc_hr`` and a shot start can be seen twice.
     - high
     - Written mode-switch protocol: the block switches once no shot is open, ``STATUS.mode`` shows the mode in effect, the AFE waits for it, and the input stage ignores shot start until it is armed.
     - ``mode_switch``
   * - R2
     - The core clock reaches no port, so the clock-phase requirement of the mode-switch test cannot be observed.
     - high
     - ``scan_clock_observe`` carries the core clock after the scan mux through a gate enabled by ``CONTROL.observe_enable``; it is a generated clock on its port.
     - ``mode_switch`` (phase timing at the port)
   * - R3
     - A core-only reset empties the FIFO mid-record, so ``rec_valid`` falls without a transfer, and an asynchronous pointer reset lets the read side send unwritten entries.
     - high
     - The core-only reset is a flush at record boundaries with a four-phase handshake, read side first; only ``rst_n`` clears pointers asynchronously.
     - ``resets``
   * - R4
     - At 256-word spacing the last CFAR decisions of shot N overwrite a single peak list, and the pair is still held when shot N+2 needs it.
     - high
     - Two return-list banks swap with the buffer pairs; at most 30 cycles a return; the pair is checked at the first buffer write.
     - ``hr_workload``, ``lr_workload``, ``review``
   * - R5
     - Gain step taken from the filter output launches 8 to 11 cycles after the word.
     - high
     - Gain step compares raw samples of the AFE register, registered at edge 1, launched at edge 2.
     - ``gain_step`` (FIGURE gain_step_cycles)
   * - R6
     - One list entry per detected cell lets one strong return fill the list.
     - high
     - The first pass lists returns (bounds, peak and plateau), split at valleys as the words stream in.
     - ``review``
   * - R7
     - The template store's channel opens far from the filter, giving a 2.3 to 2.7 mm read path.
     - high
     - The south outer row is at the west end, its channel opens beside the filter, and the template word is registered at the channel mouth.
     - Placed timing report, template read paths at the slow corner
   * - R8
     - The CFAR window and the filter delay line carry the previous pixel's samples into a new shot.
     - medium
     - Shot start clears the delay line and the window; words 0 to 9 use the start-of-shot threshold.
     - ``review``
   * - R9
     - A clipped return gives equal filter outputs and a zero parabola denominator; the 16-bit buffer word saturates.
     - medium
     - Full width to the CFAR and first pass; stated buffer scaling; plateau midpoint and saturated flag; the divider never sees a zero or negative divisor.
     - ``clipped``
   * - R10
     - The outline was sized at 52% utilization, not 56%.
     - medium
     - The core is sized from the synthesized cell area plus the macro area at 56%.
     - Floorplan check in CI
   * - S1
     - Two 160-sample returns and six short ones at 256-word spacing: reading whole runs from the filter buffer takes 260 cycles, so shot N+2 is not analysed.
     - high
     - Valleys and peaks are found in the first pass; the second pass reads two filter words a return, whatever its width.
     - ``review``
   * - S2
     - A read-back served in the cycle after a shot-start read replaces the shot's template before it is registered.
     - high
     - Shot-start reads and read-backs are captured in separate registers at the edge after the macro is clocked.
     - ``template_race``
   * - S3
     - After a switch the last words of an HR shot reach the CFAR under LR thresholds.
     - medium
     - The mode is latched at each shot start and carried with the shot; only the input stage follows the mux state.
     - ``review``, ``mode_switch``
   * - S4
     - After ``rst_n`` in LR traffic the block samples LR words on the HR clock, sees shot starts and can raise gain step.
     - medium
     - After ``rst_n`` the input stage is disarmed until a ``CONTROL`` write has been applied; the AFE is quiet until ``STATUS.armed``.
     - ``reset_lr``
   * - S5
     - An AFE that is reset with the SoC stops ``adc_lr_clk`` at the reset while LR is in effect. If it stops high, the LR clock gate's latch stays closed and holds the core clock high, so the core cannot leave reset until ``adc_lr_clk`` falls. The plan did not say which ADC clock may stop.
     - medium
     - The specification states it (section Clocking): ``adc_lr_clk`` may stop only in its low phase, while ``rst_n`` is low or HR is in effect, and runs again before LR is requested. ``rst_n`` clears the LR chain without an ``adc_lr_clk`` edge. The cases that are not allowed are listed in the integration notes.
     - ``resets`` (``adc_lr_clk`` stopped in HR and through ``rst_n``; stopped within ``rst_n`` in LR and through a case in HR; then a switch to LR and back)
