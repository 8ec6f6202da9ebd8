# Release 1.4 ECO: saturating error counters and the revision ID

Release 1.4 changes two things in the function of the routed layout: it was
released on route-8, and `make` now builds it on route-10, route-8's flow with
antenna diodes at the SRAMs, final passes on the routed design and a duty
trim at `scan_clock_observe`.
The three error counters, `SKIPPED_SHOTS`, `DROPPED_RECORDS` and
`OVERFLOW_SHOTS`, used to wrap at 16 bits, so a link that drops records
steadily could read as nearly clean to software that reads them at intervals.
They now stop at 0xFFFF until `rst_n` or the core-only reset clears them.
`SHOTS` keeps wrapping, since it numbers shots.
`ID` reads 0x4544_5002, so that software can tell the changed block from
earlier releases (0x4544_5001).

The frozen design's RTL, bench, model and documents are not edited, so that
the base's layout is built from the frozen sources.
Every source change of the ECO is a patch in `eco/patches/`, which `make`
applies to a copy of the sources.

## Patches

| Patch | Files | Change |
|---|---|---|
| `01-rtl.patch` | `rtl/edp_core_control.sv`, `rtl/edp_register_port.sv` | each error counter increments only while it is not all ones; `ID_VALUE` is 0x4544_5002 |
| `02-bench.patch` | `tb/purcell_edp_tb.sv` | `ID_VALUE`, and the full-stall run expects the two error counters that it reads to stop at 0xFFFF |
| `03-model-and-documents.patch` | `model/edp_model.py`, `doc/specification.rst`, `doc/interface.rst` | the model's error counters stop at 0xFFFF; the specification states the rule, and the register table gives it and the new `ID` |
| `04-unit-benches.patch` | `tests/unit/fabric/edp_register_core_tb.sv`, `tests/unit/counters/` | the new `ID` in the register port's unit bench; a new unit bench of the counters |

The bench patch is kept apart because the top-level bench is also changed in
the base, and its two hunks are small enough to be moved by hand.

## Building the patched copy

`eco/source.mk` is included from the top-level Makefile
(`include eco/source.mk`) and gives these targets:

| Target | Result |
|---|---|
| `eco-source` | `build/eco/src`, a copy of the sources (everything but `build/` and `.git/`) with the patches applied in name order |
| `eco-synth` | the patched RTL synthesized by the copy's own flow settings (`flow/config.mk`), as flow variant `eco`, in `build/eco/src/build/flow/results/ihp-sg13g2/purcell_edp/eco/1_2_yosys.v` |
| `eco-unit` | the counters' unit bench and its mutant runs, in the copy |
| `eco-function` | sign-off's `lock`, `design`, `bench` and `coverage` groups, run from the copy's root (`lock` finds no locked copy beside the patched copy and is not applicable there, so the base run covers it) |

Patches are applied with `patch -p1 --fuzz=0`, so the build stops at the first
hunk whose context has moved in the base; the patch must then be made again
against the new base.
The copy keeps its own `build/` folder when it is refreshed, so its
synthesis and sign-off runs survive a change to a patch.
The synthesized netlist is `files.synth` of the ECO's sign-off, which runs
from the copy's root, where that path is
`build/flow/results/ihp-sg13g2/purcell_edp/eco/1_2_yosys.v`.

## Where the saturation is tested

No top-level run comes near 65,535 events.
The largest case holds 138 shots, and the full-stall run repeats its case at
most 16 times.
Each skipped shot needs a shot start while the second pass still holds the
buffer pair that the shot needs, so 65,535 of them need a purpose-built case
of well over 65,535 words, with shots of eight returns among the skipped ones
and an exact skip decision from the model for every shot.
Each dropped record comes from the second pass, which takes at least 14 core
cycles a record, so 65,535 of them take 6.6 ms at HR.
Each overflowing shot is analysed with eight records, at least 112 cycles of
the second pass, so 65,535 of them take 52 ms.
The twelve runs of the bench, its maximum, simulate about 2.6 ms together, and
gate-level simulation repeats each of them on two netlists from four starts.

The unit bench in `tests/unit/counters` therefore carries the saturation.
It drives `edp_core_control` alone and reads the counters through its own
counter read port (the core access handshake).
It checks each error counter one below the top, at the top and past it, with
`SHOTS` wrapping on the way, then that the core-only reset and `rst_n` clear a
saturated count and that counting starts again, and last each error counter
saturating while the others stay below the top.
`make mutant` takes the stop out of each error counter in turn, in a copy of
the patched RTL, and passes only if the bench fails on every one.

## Layout and sign-off

`eco/layout.mk` (target `eco-layout`) runs `eco/scripts/functional_eco.tcl`
on the base's final database (route-10's): it finds each counter's sixteen registers by
name, adds four `nand4_1`, a `nor4_1` and a `nor2b_1` per counter (the event
reaches bit 0 only while the count is not all ones), moves the ID decode from
`reg_rdata[0]` to `reg_rdata[1]` with one new `nand2b_1`, legalizes only the
19 new cells, and routes the 74 changed nets globally and incrementally.
Each new cell must have, over every signal pin, a Metal2 track with no kept
Metal2 segment within 0.355 um beside it or 0.4 um above or below the pin;
a cell without one is stepped one site at a time along its row, then along
the rows on either side, nearest first, and legalized again. On route-9,
where only clock wires were looked at, 12 of the 19 new cells had a pin
under a kept signal wire, and the router tore up 31 neighbouring nets.
`eco/scripts/eco_route.tcl` then routes those nets in detail, with every
other net's wires kept and its guides taken back from the start database.
The 933 clock nets (sig type CLOCK, the nets of OpenSTA's clock network) are
written with FIXED wires for the router, which then never rips them up, and
afterwards back as ROUTED; the script stops unless each equals the start
database word for word.
Other signal nets are not held: with every kept net held, the router's
antenna repair failed (trials eco-h6 and eco-h8 in `runs/route10.rst`).
Fill, the final report and the GDS follow as ORFS stages. Both scripts run at
8 threads (`ECO_THREADS`), so that a rerun gives the same database.

The base flow's routed repair (`route_repair_route.tcl`) also routes again
every net whose wires have an extension point, since the detailed router
stopped on such wires (DRT-1010) in route-5's repaired databases. The ECO
keeps those wires: the router read route-8's, route-9's and route-10's final
databases without that error, and routing the 2,399 such nets again in an
earlier trial changed 570 nets' wires and took the raw buffer's `A_DOUT[3]`
net over its 64 fF limit. The base flow's final passes and its duty trim route their
changed nets with the same script, the trim with every other net held.

`eco/signoff.mk` (target `eco-signoff`) runs the synthesis of the patched
RTL, the layout, sign-off's extraction and the hand-off views in the patched
copy, then the whole run of `signoff/purcell_edp_eco.toml` from the copy's
root, with `[frozen]` against the base's final database, and beside it the
project's own checks on the ECO'd layout (`eco-own-checks`, the base's
`make own-checks` run in the copy on the ECO's results; the floorplan,
utilization and clock-report tests read the start's floorplan, placement and
tree). `make signoff` runs `eco-signoff` beside the base's sign-off and own
checks, once the base layout and its extraction are built.

The ECO'd block's timing models are in `views/eco/`, generated by
`make handoff` in the patched copy (target `eco-handoff-views` copies them);
the ECO's sign-off compares a fresh build with them. Its abstract is the same
as the base's and stays `views/purcell_edp.lef`, which route-8, route-9 and
route-10 share.

## Status

Release run rel-11 (`make signoff` in a clean clone of 19523fc;
`runs/route10.rst`) built and judged the ECO on route-10. The edit added the
same 19 cells, moved none and changed the same 74 nets; the new cells'
targets stepped by up to 12.5 um to free Metal2 tracks, and the router ended
with 0 violations after its antenna repair added 1 diode.
`signoff/purcell_edp_eco.toml`: SIGNOFF PASS, 31 groups passed (lock,
levels and faults not applicable). Frozen ports, pins, pin order, outline,
clock tree and placement: 0 changes each; cells_added 19, cells_moved 0,
nets_rerouted 84 (goal at most 93; on route-9, 102). Setup +0.1346 ns, hold
+0.0610 ns, mutants 26 of 30 (the bar) and 17 of 20. Own checks on the ECO:
all pass but the listed timed mode-switch miss, with route-10's figures; its strict antenna check finds the same four gates between 200 and 220 and none above; the mutant equivalence proofs on the patched copy pass, 8 of 8.

What follows is the release on route-8.

Release 1.4 was built and judged by release run rel-10 (`make signoff` in a
clean clone, layout stages at 67bb93c and the rest at ada712b;
`runs/release14_rel10.rst`), with every sign-off figure equal to release run
rel-9's (`make signoff` from a clean clone of c3cc6fa; `runs/release14_rel9.rst`
has its record and the before-and-after table, and `runs/release14.rst` the
first release run, rel-8).

- The ECO added 19 cells (12 `nand4_1`, 3 `nor4_1`, 3 `nor2b_1`, a
  `nand2b_1`), two of them stepped clear of clock wires, moved no start cell,
  changed 74 nets and routed them with 0 router violations and every clock
  net's wires held. Sign-off's `[frozen]` figures: cells_added 19,
  cells_moved 0, nets_rerouted 91 (goal at most 93). `make eco-rerouted`
  splits them into 74 changed by the edit, 17 neighbours and 0 clock nets.
  rel-9's ECO database equals trial eco-6's bit for bit, and its start
  database equals rel-8's.
- `signoff/purcell_edp_eco.toml`: SIGNOFF PASS, 31 groups passed. Mutants
  caught 26 of 30 (the bar) and 17 of 20. Sign-off's proof that mutant 10
  changes no output still ends undecided on the patched RTL, so it counts as
  a survivor; `tests/equiv`, run by `eco-own-checks` and CI on the patched
  copy, proves the change equivalent at its units' outputs.
- Own checks on the ECO: all pass but the timed mode-switch test, whose only
  error is the base's low-phase miss, with route-8's figures.
