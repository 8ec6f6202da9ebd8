=================================
Global routing over the macro rows
=================================

Trial global routes were run on the repaired clock-tree database with the
flow's layer adjustments (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5), three
congestion iterations and ``-allow_congestion``, so that each gave its overflow
in a few minutes.

grt-1: first floorplan
======================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131895         72386           54.88%             0 /  2 / 802
   Metal4          325118         82059           25.24%             0 /  4 / 7001
   Total          1054844        450639           42.72%             2 /  6 / 7810

Metal4 is a quarter used, yet overflows: 1,485 of the overflowing Metal4 cells
over the north inner row have a capacity of 0 and a use of 1. Metal1 to Metal4 are
blocked over the macros and Metal5 runs east-west, so no net can cross a macro row,
and the global router takes no detour of several hundred microns round a row.
Counting the nets with pins on both sides of the north inner row gave 380: 263 were
ties of the record FIFO's BIST pins, which the placer had put in the core band
across the inner row, and most of the rest were the FIFO's data, address and
enable nets. The placer had also filled the channel between the inner and outer
rows, and the pocket beside the outer row, with unrelated logic.

grt-2: dead ends blocked
========================

Soft placement blockages over the dead ends behind both inner rows (the north
channel and pocket, the south channel and the space under the south inner row's
east end) removed the overflow over the south rows, but not the north one
(Metal4 overflow 3,909): the FIFO's ties and pin logic were now placed across the
north inner row, since the channel was closed to them.

grt-3: pin cells placed by script
=================================

After global placement, ``macro_ties.tcl`` moves each tie of a macro pin next to
its pin, and the 247 cells on the record FIFO's pins east of the north inner row,
where every pin net can run along the channel and turn south at the opening.
Nets with pins on both sides of the north inner row fell from 380 to 31.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131895         68624           52.03%             0 /  1 / 214
   Metal3          231093        145264           62.86%             1 /  0 / 14
   Metal4          325118         84367           25.95%             0 /  1 / 332
   Metal5          366738        146063           39.83%             2 /  0 / 53
   Total                                                                        613

The remaining overflow after three iterations is on about 40 nets over the north
inner row (record builder data into the FIFO and two ``fab_clk`` tree nets) and
over the south inner row. In the flow, with more congestion iterations, the
global router found detours for them:

.. code-block:: text

   iterations   Metal2   Metal3   Metal4   Metal5   total overflow
   10           0        1        16       15       32
   40           0        0        0        0        0

   [INFO GRT-0018] Total wirelength: 4315305 um

A fence that keeps the record FIFO's logic at the channel opening during global
placement was tried first and made global placement diverge (``GPL-0305``), so the
pin cells are moved by script instead.
