Runs
====

Each run that decided something has a record beside this table. Timing is
at SS in func mode with placement parasitics and ideal clocks; no run has
reached global routing, so overflow and DRC have no figure yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 114,041 cells at SEGMENT_WIDTH 64 (117,321 at 128)
     - r01_first_synthesis.rst
   * - r02
     - bench on the Yosys view
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_netlist_view.rst
   * - r03
     - detailed placement
     - -1,204
     - -2,845
     - -97
     - not run
     - not run
     - die 306.5 x 367.0 um, 13,309 um2 of cells at synthesis
     - r03_first_placement.rst
   * - r04
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r04_function.rst
   * - r05
     - detailed placement
     - -596 (func), -446 (bist), 0 (shift)
     - -611 (func), -371 (bist), 0 (shift)
     - -71
     - not run
     - not run
     - 116,066 cells, die 306.3 x 366.8 um, 53.5%
     - r05_timing_pass.rst
