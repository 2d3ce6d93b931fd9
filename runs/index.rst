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
     - clock tree and repair on the run 03 placement
     - +0.030
     - 0
     - +0.047 (ff)
     - -
     - -
     - -
     - r04_clock_tree
   * - 05
     - global routing trials on run 03 and trial placements
     - -
     - -
     - -
     - 61,842 (10 iterations)
     - -
     - -
     - r05_global_route
   * - 06
     - synthesis trials, then detailed placement and global routing trials
     - -0.255 (placed, ideal clocks)
     - -7.6
     - +0.480 (ideal clocks)
     - 1,311 (10 iterations)
     - -
     - 431,092 after scan replacement
     - r06_netlist_and_floorplan
   * - 07
     - GDS, sign-off on every check
     - -22.8 (routed, not repaired; -0.037 after the tree on estimates)
     - -2,527
     - -0.177
     - 721 (30 iterations)
     - 17,912
     - 476,954 placed
     - r07_first_pass
   * - 08
     - synthesis with kept register names; side-channel and global-route trials
     - -
     - -
     - -
     - 721 to 51,686 (trials, 30 iterations)
     - 71,002 after the first pass (trial)
     - 434,651 after scan replacement
     - r08_names_and_routing_trials
   * - 09
     - GDS, whole sign-off run and own checks by ``make signoff``
     - -35.98 (routed, not repaired; -0.377 after the tree on estimates)
     - -3,146
     - -0.236
     - 3,523 (30 iterations)
     - 18,005
     - 484,580 placed
     - r09_whole_signoff
   * - 10
     - run 09 with antenna repair, whole sign-off by ``make signoff``
     - -17.75 (routed, not repaired)
     - -3,235
     - -0.672
     - 3,523 before the repair (30 iterations)
     - 18,416
     - 497,322 placed
     - r10_antenna_repair
   * - 11a
     - revision 2 ring, global route, first detailed pass (stopped for 11b)
     - -8.32 (global-route estimate)
     - -1,099
     - -0.213 (estimate, two corners in one session)
     - 1,034 (ten iterations; 6,992 with thirty)
     - 65,656 after the first pass
     - 430,749 after scan replacement
     - r11_routability
   * - 11b
     - thinned channel mouths, five detailed passes (gate), GDS and ``make signoff``
     - -4.31 (global-route estimate)
     - -962
     - +0.016 (estimate, two corners in one session)
     - 476 (ten iterations)
     - 11,447 after five passes
     - 430,749 after scan replacement
     - r11_routability
   * - 12
     - index-rounding ECO on run 11b: patched and legalized, stopped in detailed routing
     - -
     - -
     - -
     - -
     - DRT-1010 on 67 unfinished base wires
     - 136 cells added
     - r12_eco_attempt
   * - 13
     - index-rounding ECO on run 11b: the router's reading of stored wires, six attempts
     - -
     - -
     - -
     - -
     - 13,451 router markers after the ECO's first route
     - 153 cells added
     - r13_eco_route
   * - 14
     - release 1.0, both revisions through sign-off and hand-off from a fresh clone
     - -5.86 base, -5.66 ECO
     - -1,390 base, -1,449 ECO
     - -0.048 base, -0.067 ECO
     - 476
     - 3,591 base, 3,685 ECO
     - 468,283 base, 469,624 ECO
     - r14_release
   * - 15
     - revision 3 in the flow, global-route repair, run 14's route carried on to 5,792 markers
     - -3.15 at global route
     - -332 at global route
     - -0.043 at global route
     - 512 before repair
     - not run
     - not measured
     - r15_closure_start
   * - 16
     - detailed routing under the 150-minute budget in five attempts (A to E), none converged
     - -3.15 to -7.81 at global route
     - -332 to -1,037 at global route
     - -0.04 to -0.45 at global route
     - 512 to 5,728 before repair
     - 8,353 router markers after ten passes (B, at its budget); 6,246 after ten (E, at its budget)
     - 490,952 after the repair on global routes (A)
     - r16_routing_attempts
   * - 17
     - five placements judged at global route; attempt J (routability-driven placement) routed to 13 passes, then fill, GDS and sign-off on its unconverged route
     - -4.67 (sign-off); -4.10 at global route
     - -331 (sign-off)
     - -0.007 (ff, sign-off)
     - 999 before repair, 1,164 after (J)
     - 1,805 router markers after 13 passes; 2,406 of the kit's deck
     - 493,600 (sign-off)
     - r17_routability
   * - 18
     - release 1.1, both revisions through sign-off and hand-off from a fresh clone
     - -4.67 base, -4.72 ECO
     - -332 base, -467 ECO
     - -0.012 base, -0.016 ECO (ff)
     - 999 before repair, 1,164 after
     - 1,941 router markers base, 1,981 ECO; 2,373 and 429 of the kit's deck
     - 493,598 base, 494,867 ECO
     - r18_release
   * - 18b
     - ECO timing repair on run 18's databases
     - -4.72 (-0.24 through the new cells, was -3.15)
     - -334 (was -468)
     - -0.015 (ff)
     - -
     - 1,775 router markers (patched route: 1,981)
     - -
     - r18b_eco_repair
   * - 19
     - mouth census, and three region plans at global routing from run 18's scan database
     - -3.55 (B2, global routes)
     - -397 (B2)
     - -0.301 (B2, ss)
     - 7,858 before repair, 9,379 after (B2); A 42,205, C2 23,269
     - -
     - -
     - r19_regions
   * - 20
     - wide channels and partition regions at global routing (trials S0 to S2b); the route of
       run 19's B2 stopped after four passes, and S2's after ten
     - -3.23 (S2, global routes)
     - -243 (S2)
     - +0.053 (S2, ss)
     - 476 before repair, 808 after (S2); S1 242 and 667
     - 5,976 router markers after ten passes (S2, stopped); B2 45,611 after four
     - -
     - r20_wide_channels
   * - 21
     - region boxes cut to their rows, piled repeaters, fill beyond the channels' mouths
       (trials clip to exit2 at global routing); detailed routes of chain, exit and exit2 to
       their budget
     - -2.45 (exit2, global routes); exit -1.91
     - -276 (exit2)
     - +0.015 (exit2, ss)
     - 394 before repair, 542 after (exit2); exit 296 and 479
     - 38 router markers after 13 passes (exit2); exit 397, chain 466
     - -
     - r21_side_exits
   * - 22
     - trial exit2's route (run 21) taken on by the finish stage of the new route stages, and
       into its first antenna round; extracted timing of the finish stage's route
     - -2.822 (routed, before any repair)
     - -290.5
     - -0.083 (routed, before any repair)
     - -
     - 3 router markers after 20 more passes on the 13-pass route's 38; 15 after the first antenna
       round (763 diodes; 221 nets still over their ratio, against 768)
     - -
     - r22_route_finish
   * - 23
     - release 1.2: the mended RTL from synthesis, the partition share as a ceiling, the route
       in stages with three antenna rounds, no repair after routing (its trials stopped),
       three more antenna rounds, GDS, the ECO revision and sign-off of both
     - -2.469 (sign-off, ss)
     - -185.4
     - -0.136 (sign-off, tt)
     - 504 before repair, 806 after
     - no router marker after the finish stage and each of six antenna rounds; sign-off's
       routing, DRC and LVS pass; 6 nets over their antenna ratio (793 after the route)
     - 495,754 (sign-off)
     - r23_mended_rtl
   * - 24
     - release 1.3: run 23's route with the clock trees, chain 7's end and hold mended after
       routing, three antenna rounds, GDS, the ECO revision and sign-off of both
     - -2.420 (sign-off, ss)
     - -185.8
     - +0.048 (sign-off, ff)
     - run 23's route
     - no router marker after either mend's route and each of three antenna rounds; sign-off's
       routing, DRC and LVS pass; 6 nets over their antenna ratio
     - 496,130 (sign-off)
     - r24_clock_hold_mend

The layout picture ``xpic_tx_placed.png`` is generated by ``make picture`` from the placed
database of run 23, and ``xpic_tx_routed.png`` by ``make picture-routed`` from the base revision's GDS of run
24.
The sign-off figures of run 24, for both revisions, are in ``signoff.csv``, written by
``signoff run --record`` through ``SIGNOFF_RECORD=1 bash scripts/signoff.sh``, as ``make
signoff`` runs it.
