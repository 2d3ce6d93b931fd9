Runs
====

Each row is one run of the flow on the full design. Slack is at ss_100C_1v60 in the
functional mode unless the record says otherwise. A dash marks a stage that the run did
not reach.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - cell area, um²
     - record
   * - 01
     - synthesis at 1, 2 and 3 taps
     - -
     - -
     - -
     - -
     - -
     - 451,561 at one tap
     - r01_sizing
   * - 02
     - global placement, timing-driven
     - -
     - -
     - -
     - -
     - -
     - 599,627 after placement repair
     - r02_global_placement
   * - 03
     - detailed placement
     - -0.329
     - -4.8
     - +0.579 (ideal clocks)
     - -
     - -
     - 485,093 after scan replacement
     - r03_placement
   * - 04
     - clock tree trials on the run 03 placement, no repair
     - -
     - -
     - -
     - -
     - -
     - -
     - r04_clock_tree
   * - 05
     - global routing trials on run 03 and trial placements
     - -
     - -
     - -
     - 77,917 to 13,563
     - -
     - -
     - r05_global_route
