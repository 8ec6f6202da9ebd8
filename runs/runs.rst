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
   * - place-1
     - placement (8 taps, timing-driven placement off)
     - -7.13 (-0.80 after repair)
     - -4,464
     - not repaired
     -
     -
     - 1,253,771 with macros
     - placement_hr.rst
   * - place-2
     - placement
     - -0.04 (+0.245 after repair)
     - -0.12
     - -0.55 (not repaired)
     -
     -
     - 1,258,911 with macros, 62.7%
     - placement_hr.rst
