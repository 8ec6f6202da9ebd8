=========
Run table
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-taps8
     - synthesis
     -
     -
     -
     -
     -
     - 647,728 cells + 571,500 macros
     - first_synthesis.rst
   * - synth-taps12
     - synthesis
     -
     -
     -
     -
     -
     - 1,044,432 cells + 571,500 macros
     - first_synthesis.rst
   * - synth-taps16
     - synthesis
     -
     -
     -
     -
     -
     - 1,122,410 cells + 571,500 macros
     - first_synthesis.rst
