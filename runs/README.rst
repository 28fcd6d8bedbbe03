Runs
====

Each row is one run of the layout flow, with its figures at the last stage
it reached. Setup is at SS. Hold is given at SS and FF. Overflow is that of
the last global route, and the DRC count is the router's. Cell area leaves
out taps, fillers and macros, and utilization counts cells and macros over
the core. The records beside this file tell why a run was made and what it
decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - Placement
     - vor_slice
     - placement
     - +65.3
     - 0
     - +8.1 / not run
     - 0
     - not run
     - 5,706
     - 63.0%
   * - SRAM clock pins held off the tree (:doc:`vor_slice_sram_clocks`)
     - vor_slice
     - clock tree
     - +8.5
     - 0
     - -200.4 / -124.6
     - not run
     - not run
     - 6,822
     - 65.5%
   * - Delay cells for hold, before slew repair (:doc:`vor_slice_hold`)
     - vor_slice
     - clock tree
     - +46.2
     - 0
     - +14.2 / +5.4
     - not run
     - not run
     - 6,421
     - 64.6%
   * - First route (:doc:`vor_slice_route`)
     - vor_slice
     - detailed route
     - +47.0
     - 0
     - +27.7 / +7.6
     - 0
     - 0
     - 6,855
     - 65.6%
   * - Inputs buffered after setup repair (:doc:`vor_slice_route`)
     - vor_slice
     - detailed route
     - +41.1
     - 0
     - +23.3 / +7.8
     - 0
     - 0
     - 6,856
     - 65.6%
