Run 21: region boxes on their rows, piled repeaters, and the side channels' exits
==================================================================================

Run 20's best placement (trial S2) left most of its router markers at the north-west mouth,
where its bins reached 83.7%. This run found the cause in global placement and then followed
the overflow to the corners of the centre. The build folder was empty at the start, so
synthesis, floorplan and scan were rebuilt from the committed files (commit 534c937), and the
global-route stage of that commit at four threads gave S2's figures again (476 cells overflowing
on the first route, 808 after the repair, -3.228 ns, hold +0.053 ns, skew 0.420 ns). Every trial
below started from that scan database at four threads.

Cause at the north-west mouth
-----------------------------

The north channel's partition region was the box from the channel's inner mouth to the core
edge, 417.5 um tall, of which 70 um has no rows (the blockages of its two mouths). Global
placement gives a region no dummy cells for rowless area, so it saw 80,469 um² and a
utilization of 49.7%, and spread a sixth of the region's cells over the mouths:

.. code-block:: text

   [INFO GPL-0015] Region area:                 80468.950 um^2
   [INFO GPL-0019] Utilization:                    49.697 %
   [INFO GPL-0009] Dummy instances:                     0

Legalization then packed those cells into the rows on both sides of the mouth. Cell area per
50 um bin of the placed database (cells counted by their centre):

.. code-block:: text

   bins at y 950 and 1000 um, x 700 to 850 um     S2              regions cut to their rows
   in the channel, first rows above the mouth     92  82  81  76   71  75  65  67
   in the centre, below the mouth                 90  95  87  91   69  79  51  44

``region_boxes`` now cuts each box to the rows inside it (``row_extent`` in
``flow/regions.tcl``). Global placement then reads 62.8% for the north region and raises its
target density from 0.60 to 0.63 (GPL-0302), as it does for the top level (0.67).

Trials at global routing
------------------------

.. list-table::
   :header-rows: 1

   * - trial, commit
     - change
     - first route
     - after the repair: overflow, worst setup at ss, hold, clock skew
   * - S2, 534c937
     - run 20's flow, rebuilt
     - 476
     - 808, -3.23 ns, +0.053 ns, 0.42 ns
   * - clip, fc41f77
     - region boxes cut to their rows
     - 401
     - 887, -2.69 ns, -0.024 ns, 0.69 ns
   * - margin, 7ae085f
     - clip, repair after placement with 30% margins on slew and capacitance
     - 789
     - 1,144, -2.31 ns, -0.007 ns, 0.82 ns
   * - chain, 6778b8c
     - clip, piled repeaters taken out after the first legalization
     - 333
     - 523, -2.05 ns, -0.067 ns, 0.68 ns
   * - rtl, 7ec3c0f
     - chain, fill on 25% of the rows in 150 by 150 um at the centre's four corners, and the
       RTL changes of rtl2
     - 666
     - stopped after the first route
   * - rtl2, a4e799e
     - chain, and two RTL changes: a copy of unit B's select for each polarization, and the
       precanceller's zero entered ahead of its port register
     - 499
     - 640, -2.22 ns, -0.082 ns, 0.96 ns
   * - exit, 514cdf1
     - chain, fill on 40% of the rows in 40 um beyond each side channel's inner mouth
     - 296
     - 479, -1.91 ns, +0.015 ns, 0.71 ns
   * - exit2, f841845
     - exit, and the same fill beyond the vertical channels' inner mouths
     - 394
     - 542, -2.45 ns, +0.015 ns, 0.71 ns

The census (``scripts/mouth_census.tcl``) of clip and chain: 254 nets across the north-west
mouth (S2 362, budget 355) and 237 across the south-east one (248, budget 360). The side
channels carry 92 to 149 nets each, 66 to 124 of them macro pins and 24 or 25 ports. With the
north-west mouth relieved, the overflow after the repair lay at the corners of the centre where
the side channels enter (clip: 133 at the north-east corner, 116 at the north-west one, of 727
in the congestion report).

At those corners the repeaters of the tables' and captures' read data, placed by repair along
routes over the rowless side channels, were legalized into the first rows at the exit, in chains
such as ``u_table_h0.dout1[0]`` to ``wire1727``, ``wire1726`` and ``wire950``, all within 40 um.
In clip, 273 of the 1,425 repair buffers were the only load of a buffer within 40 um. Trial
chain takes such buffers out after the first legalization (79 in chain, 56 in exit), before the
slews are repaired again.

Trial margin confirmed that the repair after placement leaves the slews that global routes show
(2,834 misses on the first global route against 333), but its 691 further buffers doubled the
overflow. The fill of trial rtl at the corners pushed logic into the middle of the centre,
whose bins rose to 70 to 90%, and the overflow moved there (57 and 50 in the bins at (1100, 800)
and (1100, 900) um). The RTL changes of rtl2 removed the select paths from the worst list, but
the next paths, in ``u_predistort_h``, were as short (-2.22 ns), so neither change is in the
design.

Worst paths after the repair, chain:

.. code-block:: text

   -2.049   u_lms.slot_token_q[10]$_DFF_PN0_/Q   u_lms.g_pol[1].u_cmac_b.product_ir[20]$_DFF_P_/D   slew 1.524 ns at _44778_/S

and rtl2:

.. code-block:: text

   -2.222   u_predistort_h.u_delay_q[68]$_DFF_PN0_/Q   u_predistort_h.prod0_ii_q[16]$_DFF_PN0_/D
   -2.114   u_table_h0.forward_q$_DFF_P_/Q             u_predistort_h.prod0_iq_q[23]$_DFF_PN0_/D

The gate (at most 116 overflowing cells after the repair, none at an inner mouth, setup within
about 5% of the period) was missed by every trial.

Detailed route of trial chain
-----------------------------

The flow's route stage at ten threads on chain's repaired global route, from 22:37 to 23:56
(79 minutes), markers at the end of each pass:

.. code-block:: text

   pass   0      1      2      3      4      5      6      7      8      9     10    11    12
        37,096 20,748 19,318  5,866  2,613  1,994  1,793  1,531  1,288  1,027   752   581   466

466 markers after the budget of 13 passes, against 1,941 in run 18 and 5,976 after ten passes in
run 20. ``scripts/marker_map.tcl`` on the last pass, and ``r21_markers_chain.png``:

.. code-block:: text

   232 met1 shorts, 100 met2 shorts, 73 met1 and 51 met2 spacing, 10 on met3 and met4
   100 um bins: (1200, 400) 190, (1500, 900) 105, (500, 800) 78, (1500, 800) 50, (500, 900) 38

The markers stand in three places: the north-west and north-east exits of the side channels,
and the south table's north-east corner beside the south-east channel's mouth, where 20 um bins
of the placement reach 99 and 103% (``u_predistort_v`` registers, ``u_table_v0`` pin registers
and adder cells). Ten further passes on the routed database, in a session of its own at five
threads, held 484, 484, 484, 458 and 453 markers over their first five passes and were stopped:
the markers are bound by the placement at those spots, not by the pass count.

The route of trial clip (six threads) gave 38,971 and 22,241 markers on its first two passes
and was stopped for chain's.

Detailed route of trial exit
----------------------------

The flow's route stage at ten threads on exit's repaired global route (479 overflowing cells),
from 00:03 to 01:29 (86 minutes):

.. code-block:: text

   pass   0      1      2      3      4      5      6      7      8      9     10    11    12
        40,123 22,308 21,062  7,335  3,350  1,809  1,244  1,064  1,006    889   688   450   397

397 markers after the budget, the fewest of any route of the project. ``r21_markers_exit.png``:

.. code-block:: text

   174 met1 shorts, 104 met2 shorts, 75 met1 and 37 met2 spacing, 7 on met3 and met4
   100 um bins: (800, 900) 371, (900, 900) 12, (1200, 400) 10, (900, 400) 2, (1500, 800) 2

The fill cleared the side channels' exits (chain: 271 markers in the four 100 um bins there, exit: 2)
and nearly cleared the south table's corner (190 to 10), but the cells it moved raised the bins
just beyond the north-west mouth, in the centre below the north channel (25 um bins of 47 to
99% at x 800 to 900 um, y 900 to 975 um, against 42 to 70% in chain), and 371 markers now lie
there. Trial exit2 (commit f841845) also puts the fill beyond the vertical channels' inner
mouths: its bins there fell to 26 to 61%, with 80 to 101% just south of the fill, and its global
route gave 394 and 542 overflowing cells and -2.45 ns.

Detailed route of trial exit2
-----------------------------

The flow's route stage at ten threads on exit2's repaired global route (542 overflowing cells),
from 01:48 to 02:39 (51 minutes):

.. code-block:: text

   pass   0      1      2      3      4      5      6      7      8      9     10    11    12
        39,129 22,347 20,356  6,341  2,463  1,096    679    542    424    404   217   104    38

38 markers after the budget (17 met1 and 5 met2 spacing, 13 met1 and 2 met2 shorts, 1 mcon
cut spacing), 35 of them in the 100 um bin at (900, 700) um in the centre and 3 at (900, 900);
``r21_markers_exit2.png``. The north-west mouth, the side channels' exits and the south
table's corner are clear. Although its global route overflowed more than exit's, its detailed
route is the first of the project to come near convergence, so exit2 is the present flow. The
router then counted 768 nets over their antenna ratio. The floorplan check on exit2's
placement fails 6 items, all listed in ``signoff/pending``.

Not run
-------

No repair after routing, antenna repair, fill or sign-off ran on any of the three routes,
because the route stage repairs only a route at zero markers. After the route the router
counted 795 nets over their antenna ratio (exit; chain 754, exit2 768). The clock skew on global routes of the trials
with cut regions (0.67 to 0.96 ns with the derates) is above run 20's 0.42 ns and the target of
0.6 ns, and was not looked into. The floorplan check on exit's placement fails 9 items, on
exit2's 6.
