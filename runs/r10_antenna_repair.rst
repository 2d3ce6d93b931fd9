Run 10: antenna repair
======================

Run 10 repeats run 09 from its clock tree with antenna repair in the global route stage
(commit b6bfa07), again by ``SIGNOFF_RECORD=1 make signoff FLOW_BUILD=build/run13
FLOW_THREADS=8``. Nothing before the global route changed, so make reused the run 09
databases up to the clock tree.

Repair
------

Run 07 had dropped antenna repair because it did not finish in 40 minutes. A trial on the
run 09 global route showed why: every pass of the repair reroutes the nets that it changes,
and with the 30 congestion iterations of the main route each reroute takes minutes. With
none for the reroutes, five passes left 2 of 991 nets over their ratio on the global-route
estimates after 2.5 minutes. The stage now sets the congestion iterations to zero before
``repair_antennas -iterations 5 -ratio_margin 30``. In run 10 it took 12 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - nets over their ratio
     - jumpers
     - diodes
   * - 1
     - 1,134
     - 423
     - 2,966
   * - 2
     - 450
     - 151
     - 1,161
   * - 3
     - 176
     - 44
     - 562
   * - 4
     - 67
     - 10
     - 276
   * - 5
     - 30
     - 3
     - 127

In all it added 5,092 diodes and 631 jumpers.

Results
-------

The whole sign-off ended OPEN again, with the same 21 checks passing and the same seven
open. The antenna misses fell by four fifths. The diodes fill the centre further, though:
the first detailed pass left 109,047 markers against 89,952, and the second 86,262
against 67,420.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - cells placed, area
     - 47,051, 484,580 um²
     - 52,143, 497,322 um²
   * - antenna nets after routing
     - 821
     - 170
   * - router's markers at sign-off
     - 18,005
     - 18,416
   * - DRC markers (kit's deck)
     - 11,934
     - 14,735
   * - LVS shorts, wires over SRAMs
     - 1,123, 6,240
     - 1,149, 4,701
   * - setup at ss_100C_1v60, ns
     - -35.98
     - -17.75
   * - hold at ss_100C_1v60, ns
     - -0.236
     - -0.672
   * - port register skew at ss and tt, ns
     - 0.528, 0.301
     - 0.935, 0.545
   * - clk_dsp insertion and skew at ss, ns (own check)
     - 3.213 to 4.196, 0.982
     - 3.115 to 4.752, 1.637
   * - clk_dsp skew at tt and ff, ns (own check)
     - 0.556, 0.325
     - 0.967, 0.579
   * - power, drop
     - 112.5 mW, 0.31%
     - 113.0 mW, 0.31%

The slack and clock figures of both runs come from an unfinished route and move with it
(the worst setup net carried 1,027 fF in run 09 and 759 fF in run 10), so they say little
about the repair. The scan shift and four-state reset checks pass, and the floorplan check
is open on the same vertical channel as before.
