=================================
First synthesis: choosing TAPS
=================================

The full RTL (commit of the front datapath and first pass) was synthesized by
the flow's Yosys script (``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow
corner, 7,143 ps target) three times, with ``TAPS`` set to 8, 12 and 16 in a
copy of ``rtl/edp_pkg.sv``.
Counts are from ``synth_stat.txt``; "logic" leaves out buffers and ties.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 8
     - 49,277
     - 10,298
     - 2
     - 38,977
     - 5,309
     - 647,728
   * - 12
     - 87,053
     - 42,967
     - 2
     - 44,084
     - 5,521
     - 1,044,432
   * - 16
     - 96,582
     - 47,538
     - 2
     - 49,042
     - 5,769
     - 1,122,410

The estimate of 31,000 cells is nearest at 8 taps, so ``TAPS`` is 8.
Each four taps cost about 5,000 logic cells in the filter.
The block is still about 8,000 logic cells over the estimate at 8 taps.
Most of that is the first pass (about 12,000 cells, of which 3,300 compare
every sample one stage ahead so that the four-sample return tracker meets
140 MHz) and the CFAR (about 9,000 cells with its 40-sample delay line).
No function was added or removed to move the count.

The buffer count changes by a factor of four between 8 and 12 taps, which
``REMOVE_ABC_BUFFERS`` did not remove; the flow's ``repair_design`` replaces
them at the floorplan, so the placed count is the one that counts.
