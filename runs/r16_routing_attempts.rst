Run 16: detailed routing to the budget
======================================

Run 16 takes the base revision through global routing, its repair and detailed routing
under the route budget of 150 minutes, in five attempts (three carried to the budget), each in a build folder of its own
from commit 35d06e3 and the changes named below (commits 22b86e9 and 281be55 hold them). The
build cache of earlier sessions was gone, so the runs start again from synthesis. It is not a
whole ``make signoff``: no route reached zero markers, so antenna repair, the repair after
routing, fill, DRC, LVS and sign-off did not run, and no sign-off figure changed.
Placement, clock tree and global routing ran at seven threads unless noted; every detailed
route ran at seven threads, with other runs beside it on the 15 cores (see "Load").

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
   * - A
     - commit 35d06e3 as it stands (``make route FLOW_THREADS=7``)
   * - B
     - A, with the table read-data registers moved to their loads and a ``buf_4`` in each
       one's place, and the global router holding back 50%, 35% and 10% of met1, met2 and
       met3 over the rows and nothing elsewhere
   * - C
     - B, with one site of padding on each side of every cell in global placement and one to
       its right in every legalization before global routing, and the repair after global
       routing in two rounds (front end at two threads)
   * - D
     - C, holding back nothing on met3 (C's clock-tree database; global route at three
       threads)
   * - E
     - B, holding back nothing on met3 (B's clock-tree database): the flow of commit 281be55

Global routing and its repair
-----------------------------

From ``reports/grouted_timing.txt`` and the router's log of each attempt, at ss_100C_1v60 on
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
     - D
     - E
   * - setup after the clock tree (placement estimates), ns
     - -0.073
     - -0.269
     - -0.693
     - -0.693
     - -0.269
   * - setup before the repair, ns
     - -5.448
     - -16.028
     - -10.902
     - -14.742
     - -16.293
   * - slew and capacitance misses before
     - 2,188, 640
     - 3,351, 817
     - 3,489, 815
     - 3,376, 809
     - 3,073, 768
   * - overflowing cells, first global route
     - 512
     - 3,043
     - 5,728
     - 1,954
     - 1,793
   * - global-route wire, first global route
     - 3.52 m
     - 4.09 m
     - 4.21 m
     - 4.10 m
     - 3.79 m
   * - cells new or changed by the repair, seconds
     - 13,637, 493
     - 13,962, 923
     - 14,464 and 13,080, 770 and 817
     - 14,196 and 12,984, 605 and 588
     - 13,869, 736
   * - overflowing cells after each round
     - 766
     - 4,505
     - 10,149, 16,993
     - 4,421, 8,669
     - 1,623
   * - global-route wire after the repair
     - 3.61 m
     - 4.14 m
     - 4.60 m
     - 4.33 m
     - 3.96 m
   * - setup after the repair, ns (TNS)
     - -3.147 (-331.8)
     - -4.235 (-362.3)
     - -7.808 (-1,036.7)
     - -5.143 (-705.4)
     - -5.597 (-427.9)
   * - slew and capacitance misses after
     - 181, 249
     - 347, 271
     - 235, 275
     - 251, 268
     - 330, 278

What the table shows:

- The holdback over the rows (B against A) costs wire and overflow at global route, and
  buys a much faster detailed route (below).
- The 10% holdback on met3 is most of that overflow: without it, on the same placements,
  5,728 fell to 1,954 (C to D) and 3,043 to 1,793 (B to E).
- Padding spread nothing. The placed bins of C (mean 63.8%, 90th percentile 71.5%, worst
  82.2%) were no more even than A's (63.5, 69.4, 81.1), the placed wire rose from 2.25 to
  2.35 m, and the first global route overflowed in 5,728 cells against B's 3,043.
- A second repair round changes about 13,000 cells again and doubles the overflow (D:
  4,421 to 8,669), and setup ends worse than after one round.
- After the repair the worst paths of every attempt start at the tables' forwarding select
  ``forward_q``, which drives the 32 read-data multiplexers. In A it ran through a ``buf_1``
  that the first repair had sized with no route on its net, and that the next global route
  gave 0.147 pF and a 2.7 ns slew.

The half-period paths from the tables' read pins to the moved registers have +1.922 ns of
worst slack on B's global routes (``u_table_v0`` bit 1, 96 paths). The macro pin still
drives the wire through the edge gap to its buffer, 55 fF on that bit after the repair,
against the 27.6 fF that the plan allows.

Detailed routing
----------------

The router's count after each pass (``DRT-0199``) and the minutes of each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - A
     - B
     - D
     - E
   * - 0
     - 68,009 (11.5)
     - 56,734 (9.9)
     - 89,538 (14.0)
     - 51,850 (10.4)
   * - 1
     - 54,250 (12.3)
     - 35,490 (10.2)
     - 67,538 (14.1)
     - 32,702 (9.2)
   * - 2
     - 50,705 (11.0)
     - 32,371 (10.2)
     - 63,101 (15.7)
     - 30,316 (8.0)
   * - 3
     - 32,214 at 90% (16.2), stopped
     - 17,560 (15.7)
     - 48,996 (25.2)
     - 15,942 (14.9)
   * - 4
     -
     - 12,741 (12.5)
     - 43,300 (24.3)
     - 11,040 (11.6)
   * - 5
     -
     - 11,299 (12.4)
     - 40,714 (28.2)
     - 9,347 (12.9)
   * - 6
     -
     - 10,102 (10.9)
     - 16,562 in its report (26.1)
     - 8,030 (12.8)
   * - 7
     -
     - 9,415 (9.0)
     - stopped by the budget
     - 7,412 (10.0)
   * - 8
     -
     - 8,746 (16.9)
     -
     - 6,680 in its report (17.6)
   * - 9
     -
     - 8,353 (24.4), stopped by the budget in pass 10
     -
     - 6,246 in its report (23.1), stopped by the budget in pass 10

A was stopped in its fourth pass, about 50 minutes in, to free its cores once B's count after
two passes stood a third lower; it is not carried to its budget. C's global-route stage
ended with 16,993 overflowing cells, and its route was stopped four minutes in for attempt
E, so C is no routing attempt either. B's budget ran out at 18:59 (status 124 from
``timeout``); its last two passes ran beside a CI run and two global-route stages, on more
threads than the machine has. D's budget ran out at 21:06 in its eighth pass; it started
from 8,669 overflowing cells and its passes took 24 to 28 minutes from the fourth on. E
started at 19:06 and was stopped by the budget at 21:36 in its eleventh pass, with 6,246
markers after pass 9 against B's 8,353. A figure "in its report" is the count of the marker report, because the router's
own line for that pass had not reached the log; in D's early passes the report holds fewer
markers than the router counts (pass 3: 19,130 against 48,996).

The marker reports (``reports/route_drc.rpt-N.rpt`` after pass N) hold fewer markers than the
router counts in the early passes (A after pass 1: 20,049 against 54,250; B: 17,329 against
35,490) and the same from pass 7 on. ``scripts/marker_map.tcl`` reads them.

Markers by type and place
~~~~~~~~~~~~~~~~~~~~~~~~~

A after pass 1 (20,049 markers in its report): 7,974 met1 shorts, 7,165 met1 spacing faults,
1,564 met2 spacing faults and 1,543 met2 shorts, then 852 and 415 on met3. 13,155 lay in
the centre and 3,740 between the channels and the centre, spread over the 100 um bins with
logic (the most, 762, at 900, 600 um). After the repair on global routes A's logic filled
66.4% of its 738,966 um2 of rows (62.0% placed, 63.6% after the clock tree), and most centre
bins stood at 70 to 86%; the bins with the most markers were not always the fullest.

B after pass 9 (8,353 markers): 3,547 met1 shorts, 2,191 met2 shorts, 755 met3 shorts,
547 and 449 met1 and met2 spacing faults. By place: 5,636 between the channels and the
centre, 784 over ``u_table_v0``, 685 over ``u_table_h1``, 550 in the centre. The bins with
the most lie at the inner corners of the two middle tables, where the east vertical channels
open into the centre (1,484 at 1200, 900 um, 1,195 at 1200, 400, 1,071 at 1300, 400 and 972
at 1300, 900), and 623 at 500, 500 by ``u_table_h0``. 1,031 markers are shorts with a macro.

.. image:: r16_markers_b.png
   :width: 900

E after pass 8 (6,680 markers in its report) has the same hot bins at the east mouths, but
434 shorts with a macro after pass 7 against B's 1,031 after pass 9: without the met3 holdback
less overflow crosses the middle tables.

The map (``scripts/marker_picture.py``, met1 red, met2 blue, met3 green, met4 orange)
shows the cause of the macro shorts: long met1 and met2 wires straight across
``u_table_h1`` and ``u_table_v0``, whose obstruction covers both layers. Their global routes
cross the macros: B's repaired global route has 103 met1 and 50 met2 guides more than 10 um
inside ``u_table_v0``, where A's has 5 and 9. Obstructions drawn over every macro on met1 and
met2 left the global router's resource table as it was and still let 27 met1 and 16 met2
guides inside in a trial global route on B's clock-tree database, so these guides are read
here as overflow that the router sends across the macros, more of it the more the rows are
held back. This reading was not checked further.

The edge of ``u_table_v0``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14's LVS found 11 places where a wire touches the inner met2 of ``u_table_v0`` near its
top edge. The macro's LEF (the kit's, and the flow's run-time copy, which adds only antenna
gate areas) obstructs met1 and met2 over the whole macro but a rim of 0.62 um, and the GDS
has no met2 within 3 um of the edge that faces the centre, so the abstract lacks no
obstruction there. The wires are the router's shorts against that obstruction, which a route
that has not converged leaves behind: B's route after ten passes kept 523 shorts against
``u_table_v0`` (120 on met1, 175 on met2, 131 on met3 and 97 on met4), those on met1 and met2
mostly more than 20 um inside the macro, where its global routes crossed it. No obstruction
was added to the flow.

Clock tree on global routes
---------------------------

On A's repaired global routes the latest clk_dsp flop moves from 3.314 ns on placement
estimates to 3.686 ns at ss with the derates. The latest sink runs through the gated
``u_lms`` branch: the trunk buffer at the pin drives 0.369 pF to the clock gate (0.633 ns),
the gate takes 0.585 ns, three ``clkbuf_16`` levels, one balancing pad of 0.318 ns and the
leaf follow.

Revision 3's step, balancing the tree again on global routes, ran in attempt C's first two
global-route stages: the clock-tree stage's 234 pads came out, the arrivals were measured on
the global routes of the tree with the global router following each pad, and the early
subtrees were padded again.

.. list-table::
   :header-rows: 1

   * - clk_dsp sinks at ss with the derates
     - earliest, ns
     - latest, ns
     - skew, ns
   * - C, global routes before
     - 3.178
     - 5.725
     - 2.547
   * - C, balanced, incremental routes
     - 4.348
     - 4.787
     - 0.438
   * - C, balanced, routed again from the start
     - 4.532
     - 5.609
     - 1.077

Skew fell on the routes that the balance was measured on and grew again once everything was
routed from the start, and the latest sink came out near 4.8 ns, against 3.5 ns. On C's
routes the latest flop hung from ``clock_dsp_0``, a top buffer at the pin that drives four
buffers over a quarter of the die: its net carried 1.224 pF with a 1.78 ns slew, because the
holdback over the rows moved signal wire to met3 and met4, where the clock runs. Both stages
then stopped at the first repair with ``EST-0104`` (inconsistent parasitics state), once
after the incremental routes alone and once after a full global route on top of them. The
step was taken out of the flow; the clock-tree stage keeps its balance on placement estimates,
now in ``flow/clock_balance.tcl``. Without it the global-route stage reports the tree before
and after its repair: D 3.209 to 4.670 ns before and 3.084 to 4.136 after, E 3.149 to 4.055
before and 3.176 to 4.507 after.

Load
----

The machine has 15 cores. A, B and C's front end ran side by side (7, 7 and 2 threads), then
B, C and D (7, 7 and 3) and two CI runs of about 15 minutes each (18:31 and 19:06), so B's
passes 8 and 9 and D's and E's first passes ran on more threads than there are cores.

Testbench on the patched sources
--------------------------------

For the ECO issue, the testbench ran at one, two and three taps on the patched sources of
the ECO revision (``make eco-sources``, then ``TAPS=N bash
build/xpic_tx_eco/src/scripts/run_bench.sh``), which run 14 did not do. At one and two taps
every run passes. At three taps ``datapath`` with seed 3 fails on the bench's own check::

   FAIL test=datapath,seed=3,taps=3: ERROR [60275.0 ns] datapath: bench: sample of edge 4813 uses table entries H 18, V 11 that the bench never wrote

and then on the DAC words that follow. The same test passes on the base sources (CI's
``bench_taps``). The cause was not examined; it stays as a listed miss of the ECO revision.

What was not run
----------------

- No route reached zero markers, so antenna repair, the repair after routing, fill, the
  kit's DRC and LVS, the own clock-tree check on extracted parasitics and sign-off were not
  run on any attempt, and ``signoff/pending`` keeps run 14's figures.
- C's route and A's route were stopped early by hand, as above.
- The own scripts were not run on any attempt; the floorplan check ran in CI on the placement
  of commit 281be55 (nine items miss, as ``signoff/pending`` lists).
