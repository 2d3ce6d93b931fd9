Run 17: routability-driven placement and the pass budget
========================================================

Run 17 tried five placements against attempt E of run 16 (the flow of commit 281be55), judged
each at global routing, and carried the best one, attempt J, through detailed routing to the
new pass budget, then through fill, GDS and the sign-off command. Each attempt ran in a build folder of its own from commit c4aeeca and
the changes named below, starting from run 16's scan-stitched database (attempt A), or from its
floorplan where the change came earlier. Placement, clock tree and global routing ran at four
threads (L and M at seven), and every detailed route at seven. Commit e3f87b5 holds J's flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
   * - E (run 16)
     - commit 281be55: wirelength-driven global placement, south vertical channels thinned
   * - F
     - E, with global placement in its routability mode (congestion from its own estimate)
   * - G
     - F, with the mode reading its congestion from the global router
   * - H
     - E, with one site of padding on each side of every arithmetic cell (``xor2``, ``xnor2``,
       ``xor3``, ``xnor3``, ``maj3``, ``fa``, ``ha``) in every legalization
   * - I
     - F and H together
   * - J
     - F, with the north vertical channels thinned as the south ones are (120 um at half
       density next to their inner mouths during global placement)
   * - L
     - J, with rows in the inner 200 um of each side channel
   * - M
     - J, with a hard blockage of 20 um in front of each inner mouth of a vertical channel,
       reaching 40 um along the table's inner edge

Placement and global routing
----------------------------

From the placer's and the router's logs and ``reports/grouted_timing.txt``, at ss_100C_1v60
on global-route parasitics. The routability mode could not reach its target in any attempt
and kept its least congested iteration ("Routability finished. Reverting to minimal observed
routing congestion, could not reach target").

.. list-table::
   :header-rows: 1

   * - figure
     - E
     - F
     - H
     - J
     - M
   * - placer's inflation of the cells
     - none
     - +28.0%
     - none
     - +16.7%
     - +36.8%
   * - setup after the clock tree (placement estimates), ns
     - -0.269
     - -0.046
     - -0.332
     - -0.076
     - -0.312
   * - overflowing cells, first global route
     - 1,793
     - 1,270
     - 1,361
     - 999
     - 1,986
   * - global-route wire, first global route
     - 3.79 m
     - 3.73 m
     - 3.91 m
     - 3.72 m
     - 4.01 m
   * - setup before the repair, ns (TNS)
     - -16.293 (-1,322.2)
     - -5.297 (-1,264.1)
     - -15.636 (-1,491.4)
     - -5.590 (-1,174.4)
     - -3.821 (-1,311.8)
   * - cells new or changed by the repair, seconds
     - 13,869, 736
     - 14,102, 656
     - 13,950, 582
     - 14,046, 605
     - 14,244, 624
   * - overflowing cells after the repair
     - 1,623
     - 1,451
     - 1,876
     - 1,164
     - 2,839
   * - global-route wire after the repair
     - 3.96 m
     - 3.88 m
     - 4.14 m
     - 3.88 m
     - 4.19 m
   * - setup after the repair, ns (TNS)
     - -5.597 (-427.9)
     - -3.984 (-307.0)
     - -7.383 (-706.2)
     - -4.101 (-285.4)
     - -5.241 (-651.5)
   * - hold after the repair, ns
     - -0.453
     - +0.024
     - -0.352
     - +0.020
     - -0.422
   * - slew and capacitance misses after
     - 330, 278
     - 274, 273
     - 522, 307
     - 252, 272
     - 346, 280
   * - clock sinks after the repair, ns (skew)
     - 3.176 to 4.507 (1.332)
     - 3.103 to 3.635 (0.532)
     - 3.210 to 4.584 (1.373)
     - 3.243 to 3.790 (0.546)
     - 3.006 to 4.028 (1.021)

G (congestion from the global router) inflated the cells by 43% and overflowed in 3,741 cells
on its first global route (4.19 m); I (F with the padding) in 1,668 (3.92 m); L in 1,204
(3.94 m). All three were stopped during the repair.

What the figures show:

- The routability mode takes the dense arithmetic out of the centre's corners. The first
  global route of F overflowed in 1,270 cells against E's 1,793, none of them over the south
  table, and the setup slack on global routes before the repair rose from -16.3 to -5.3 ns,
  because fewer nets detour. The clock tree kept its shape on global routes (skew 0.53 ns
  against 1.33 ns).
- Thinning the north channels as well (J) took the first overflow to 999 cells. What was
  left sat at the north-west capture's corner (99), the inner mouth of the north-east channel
  (157 over three bins) and the south mouths.
- Padding the arithmetic cells (H) and the routability mode disagree. H alone overflowed more
  after its repair than E, and I more than F.
- Rows in the side channels (L) gave the placer 42,600 um² more free area (minimum feasible
  density 0.65 against 0.69), but the overflow moved into those channels (156 cells in the
  east one's inner 100 um), which carry the tables' and captures' data pins lengthwise.
- The aprons of M raised the density of the rest (0.70) and the inflation, and its overflow
  after the repair doubled J's.

Detailed routing
----------------

The router's count after each pass (``DRT-0199``) and the minutes of each pass, against E of
run 16 (its last two from its reports):

.. list-table::
   :header-rows: 1

   * - pass
     - E (run 16)
     - F
     - J
   * - 0
     - 51,850 (10.4)
     - 52,965
     - 50,832 (9.2)
   * - 1
     - 32,702 (9.2)
     - 32,179
     - 30,682 (9.5)
   * - 2
     - 30,316 (8.0)
     - 29,804, stopped
     - 29,481 (8.4)
   * - 3
     - 15,942 (14.9)
     -
     - 13,305 (10.9)
   * - 4
     - 11,040 (11.6)
     -
     - 8,236 (8.1)
   * - 5
     - 9,347 (12.9)
     -
     - 6,196 (7.4)
   * - 6
     - 8,030 (12.8)
     -
     - 4,883 (5.5)
   * - 7
     - 7,412 (10.0)
     -
     - 4,301 (5.6)
   * - 8
     - 6,680 (17.6)
     -
     - 3,833 (7.4)
   * - 9
     - 6,246 (23.1), stopped by the budget
     -
     - 3,679 (17.3)
   * - 10
     -
     -
     - 2,770 (27.2)
   * - 11
     -
     -
     - 2,028 (31.0)
   * - 12
     -
     -
     - 1,805 (38.4), end of the budget

The stage was given ``-droute_end_iter 12``, which the router counts from pass 0, so J ran 13
passes; the flow now passes the budget less one. The route took 3 hours 9 minutes, the last
three passes 27 to 38 minutes each at a load of about two cores, because few of the router's
windows are left to run side by side.

F ran beside J for three passes and was stopped for the cores once it tracked E within 3%.
A second route of J's global route at the same seven threads gave 50,832 and 30,682 after
its first two passes, as J did, and was then stopped.

The 1,805 markers left (``scripts/marker_map.tcl`` on the final report, drawn in
``r17_markers_j.png``) are 757 met1 shorts, 418 met2 shorts, 271 met1 and 178 met2 spacing,
and 141 on met3 and met4. 1,462 of them lie between the channel mouths and the centre, 735 at
the inner mouth of the south-west channel (100 um bins 800,400 and 700,400), 603 at the
north-east one, 123 at the north-west and 141 at the south-east; 210 are wires across the two
middle tables, where the table's inner edge meets the channel. Against E after ten passes
(6,246), the east mouths lost most of their markers and the south-west mouth kept its own.

Carried on by a second ``detailed_route`` call on J's routed database (seven threads), the
route went on from its markers rather than from the start, and stalled: 1,861, 1,860, 1,861,
1,793, 1,784, 1,719, 1,714, 1,707, 1,694 and 1,688 after ten more passes (about 45 minutes).
More passes do not close this route; the mouths have to give the router room first.

Fill, GDS and sign-off
----------------------

Run 17 took J's routed database on through ``flow/postroute.tcl`` (fill and extraction; no
repair, because the route left markers), ``flow/finish.tcl`` and ``scripts/signoff.sh`` at
seven threads, with the testbench of commit 6423e7e. It is not a ``make signoff`` from a
clean checkout: the stages ran in J's build folder on the netlist of run 16. The verdict::

   SIGNOFF FAIL xpic_tx (not signed off): 22 passed; failed: record; open: routing, antenna,
     drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels
   signoff: xpic_tx with 1 failed and 2 open

The record check fails because ``runs/signoff.csv`` still holds run 14's figures; the run was
not recorded. The open classes against run 14:

.. list-table::
   :header-rows: 1

   * - class
     - run 14 (commit 505446b)
     - run 17, attempt J
   * - routing, router's checker
     - 11,884 markers
     - 3,725 (704 met1 and 404 met2 shorts, 2,005 met3 minimum area)
   * - antenna
     - 826 nets
     - 797 nets
   * - DRC, the kit's deck
     - 3,589 markers
     - 2,406 (2,004 m3.6, 209 m1.2, 115 m2.2)
   * - LVS
     - 252 shorts, 11 wires at a table's edge
     - 53 shorts, 39 wires touching a 1 kbyte table's inner met1
   * - setup at ss_100C_1v60
     - -5.86 ns, 886 endpoints, -1,390 ns
     - -4.67 ns, 398 endpoints, -331 ns; scan_out[6] -0.32 ns
   * - hold
     - -0.048 ns at tt, -0.037 ns at ff
     - -0.007 ns at ff, one endpoint
   * - slew and capacitance at ss_100C_1v60
     - 5,010 and 1,123 pins
     - 1,558 and 509 pins, worst 7.47 ns and 394.5 fF
   * - clock-pin slew at tt_025C_1v80
     - 194 ps, 517 pins
     - 324 ps, 595 pins
   * - clk_dsp insertion and skew at ss (own check)
     - 2.887 to 3.706 ns, 0.819 ns
     - 3.133 to 3.770 ns, 0.637 ns (tt 0.347 ns, ff passes)

The rest passes as in run 14, scan shift and the four-state reset included. Setup at ss
on the flow's own extraction after fill was -4.409 ns (TNS -287.3), against -4.67 ns in
sign-off. Its worst path runs from ``u_predistort_h.prod0_ii_q[18]`` to
``u_predistort_h.scaled_i_q[15]``.

Testbench at three taps
-----------------------

The datapath test failed at three taps on the ECO's sources with seed 3 ("sample of edge
4813 uses table entries H 18, V 11 that the bench never wrote"). The fault was the bench's.
Its stimulus went straight to idle after the table stimulus, and at two and three taps the
first zero samples still carried older samples in their history. Their index (entries 18
and 11 here, 19 and 7 on the next edge, which the design's own index registers showed as
well) was never checked against the written entries. Over seeds 1 to 12 the test failed 3
times at two taps and 7 times at three on the base sources, and 9 times at three on the
ECO's. The stimulus now stops through gaps that keep the history on known entries (commit
6423e7e). After it, ``make bench-taps``, the ECO's bench (``make eco-bench``) and the ECO's
bench at one to three taps pass, and the listed fault patch still fails the bench.

Not run
-------

No route converged, so antenna repair, the repair after routing and the ECO's clash rounds
did not run, and the slack, slew and clock figures above are those of a route with no repair
after it. The ECO revision was not built on J's route. Run 17 is not a whole ``make signoff``
from a clean checkout. G, I, L and M were not routed, F only for three passes.
