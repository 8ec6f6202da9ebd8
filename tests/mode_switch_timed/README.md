# Timed mode-switch test

Sign-off's gate-level runs simulate the final netlist without delays, so a clock phase that the glitch-free mux cuts
through its own timing cannot show there. Here we run the bench's two `mode_switch` runs (`+test=mode_switch` and
`+test=mode_switch +seed=2`, 100 switches between HR and LR each) on the routed, scan-inserted netlist in Icarus
Verilog, with the SDF that OpenSTA writes from the routed database and sign-off's parasitics. Each run is made once at
the slow corner (slow_1p08V_125C, maximum delays) and once at the fast corner (fast_1p32V_m40C, minimum delays). The
target is the specification's (Modes and mode switch): no high or low phase of the core clock under 3.571 ns.

    make mode-switch-timed
    make mode-switch-timed-bad

The variables `MODE_SWITCH_DB`, `MODE_SWITCH_NETLIST` and `MODE_SWITCH_SPEF_DIR` name the routed database, its
netlist and sign-off's parasitics folder, and default to the flow's final results and `build/signoff/full/parasitics`.
One run takes about 30 minutes and 0.6 GB, and `MODE_SWITCH_JOBS` (4) runs that many at once.

## Port timing in the runs

The bench drives every input and reads every output at the times that the interface gives (Purcell-EDP interface,
section Port timing): a changing AFE bit is unknown from 0.4 ns after the ADC clock edge at the pin until 3.2 ns (HR)
or 4.5 ns (LR), and `afe_gain_step` is read 2.5 ns (HR) or 3.5 ns (LR) before the next edge. The fabric ports count
from the mean `fab_clk` arrival at the block's registers: `write_sdf.tcl` writes that arrival for each corner
(`sdf/slow.fab_insertion`, `sdf/fast.fab_insertion`, from the SDC's own `mean_clock_arrival` with the corner's
parasitics), and the run passes it as `+fab_insertion_ns`. A changing fabric input is then unknown from that arrival
until 6.0 ns after it, and the outputs are read 6.7 ns before the next edge at the registers. The runs therefore
exercise the port budgets and the AFE inputs' hold buffers at both corners. The bench checks each output's reset
level from the reset assertion time that the interface gives (section Reset), counted from the fall of `rst_n`.

At the end of a run the bench counts its errors by kind (each message with its figures replaced by `#`), in lines
`ERROR KIND N of: message`; the verdict prints them, and fails a run that ends without `BENCH PASS` and prints none.

## How a run is judged

A second top, `mode_switch_timed_monitor.sv`, annotates the SDF and times every phase at the core scan mux output
(`u_clock_reset.u_core_scan_mux.u_cell/X`) and at the `scan_clock_observe` port. A phase is counted as one of a
switch when the mux select or an enable of either chain changed from 25 ns before its start to its end, and as
settled otherwise. At the end the monitor counts the expected record beats that arrived once and in order. A run
passes when all of these hold:

| check | limit |
| --- | --- |
| SDF errors from Icarus, and clock-path cells that a warning names or whose clock arc has no IOPATH | none |
| shortest phase at either point | 3.571 ns |
| phase at a switch against the shortest settled phase of its level | at most 2 ps shorter |
| record beats | every expected beat once, none extra |
| unknown level on an observed clock | none |
| bench | BENCH PASS |

The settled phases are not half the ADC period, because the rise and fall delays of the clock path differ. The
third check therefore finds a phase that a switch cut, whatever the settled duty cycle. `make mode-switch-timed-bad`
bypasses the enable chains in a copy of the netlist, so that both clock gates follow the mux select directly, and
passes only when its run shows a cut phase.

## What Icarus needs

`timed.py` makes every input in the build folder. The netlist's escaped names become plain ones and its instances go
into groups of 256, because Icarus splits SDF names at every dot and searches 48,000 instances one by one for each
entry. The SDF loses its COND entries and timing checks, which Icarus cannot read or run, and an INTERCONNECT source
in another group becomes the load group's port of that net. The cell models get a 1 ps precision in place of the
kit's 10 ps. The bench gets its module variables declared ahead of the tasks, one bit select rewritten, and its
random draws taken from a generator that `+seed` seeds, since Icarus's `$urandom(seed)` seeds nothing.

The monitor changes three views of the bench, and says so in the log:

- The bench's 1.5 ps check of a settled phase is off, as it assumes no delays. Its 3.571 ns check stays.
- `scan_out` reads 0 in the bench, because the routed netlist drives the chain ends to it in functional mode and the
  bench would report that at every fab_clk cycle. Sign-off's gate-level runs report it.
- The scan muxes' `A1` inputs are held low. Icarus times a path from the input that changed last, so scan_clk edges
  moved the mux output by 12 to 15 ps.

Icarus runs no setup or hold check, and a late data edge simply misses its clock edge. It starts every flop and
memory at X, where sign-off starts them at random values. The wire from the last buffer to each top output port has
no load pin to carry its delay (1.7 ps to `scan_clock_observe` on route-1) and is left out.
