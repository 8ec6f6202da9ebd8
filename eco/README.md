# Release 1.4 ECO: saturating error counters and the revision ID

Release 1.4 changes two things in the function of route-8's routed layout.
The three error counters, `SKIPPED_SHOTS`, `DROPPED_RECORDS` and
`OVERFLOW_SHOTS`, used to wrap at 16 bits, so a link that drops records
steadily could read as nearly clean to software that reads them at intervals.
They now stop at 0xFFFF until `rst_n` or the core-only reset clears them.
`SHOTS` keeps wrapping, since it numbers shots.
`ID` reads 0x4544_5002, so that software can tell the changed block from
earlier releases (0x4544_5001).

The frozen design's RTL, bench, model and documents are not edited, so that
`make` still rebuilds route-8's database bit for bit.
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
on route-8's final database: it finds each counter's sixteen registers by
name, adds four `nand4_1`, a `nor4_1` and a `nor2b_1` per counter (the event
reaches bit 0 only while the count is not all ones), moves the ID decode from
`reg_rdata[0]` to `reg_rdata[1]` with one new `nand2b_1`, legalizes only the
19 new cells, and routes the changed nets incrementally with the base flow's
`route_repair_route.tcl`; fill, the final report and the GDS follow as ORFS
stages. `eco/signoff.mk` (target `eco-signoff`) runs sign-off's extraction,
the hand-off views and the whole run of `signoff/purcell_edp_eco.toml` from
the patched copy's root, with `[frozen]` against route-8's final database.
None of these files is included by the top-level Makefile yet, so
`make signoff` does not build or judge the ECO.

## Status

This is work in progress, and no run of it has reached a sign-off verdict.

- Trial runs in scratch folders (route-8's database, 3 threads): the ECO
  added 19 cells, moved none, changed 74 nets and routed 2,473 again (2,399
  of them for the routed repair's extension-point workaround), with 0
  detailed-routing violations and `check_placement` passing; two runs gave
  bit-identical databases.
- Sign-off of that layout with `signoff/purcell_edp_eco.toml` ended without a
  verdict. Its extraction and every check that reads the written netlist
  failed: each new net had the name of its new cell, which Yosys refuses in
  Verilog. The script now names a new net after its cell with `_y`; its edit
  stage was run again and the written netlist reads in Yosys, but the routing,
  extraction and sign-off have not been run again.
- A trial with the 19 nets renamed in a copy of the database passed
  parasitics, frozen (19 cells added, 0 removed, resized or moved, 570 nets
  rerouted), equiv and rtl against the patched RTL's netlist, structure,
  crossings and slack (setup +0.00007 ns at the slow corner in hr, against
  +0.038 ns for route-8; hold +0.060 ns). Electrical failed: the raw buffer's
  `A_DOUT[3]` reached 64.12 fF against its 64 fF limit, after the
  workaround's rerouting of nets that the ECO did not change.
- The ECO's timing models differ from route-8's (the router rerouted port
  nets too), so the configuration compares the Liberty views with `views/eco/`,
  which does not exist yet.
