Run 20: wide channels, partition regions, and two detailed routes past a missed gate
=====================================================================================

Run 19's region plans all missed the gate before detailed routing by far. This run changed the
floorplan, as revision 4 of the plan allows with the outline and the macros kept: the middle
tables stand beside a corner capture, so that each row has one vertical channel of 192.7 um and
a 19.8 um gap without rows (the plan, "Table positions"). The trials ran from the scan netlist
of the flow (synthesis of the frozen RTL), each judged at global routing; the build folders were
seeded with run 18's synthesis and scan stages, which every trial then rebuilt from the
floorplan on.

Since all three region plans of run 19 missed the gate, the issue asks for the best of them to
be routed to its budget. That route (trial B2 at ten threads, commit f792ecd) was started first,
and stopped after four passes when the wide channels had shown a placement far nearer the gate.

Trials at global routing
------------------------

Census by ``scripts/mouth_census.tcl`` on each placed database, with the centre reaching 2 um
into the macros (commit 94961c6). Overflow is the global router's total after its first route
and after the repair round on global routes.

.. list-table::
   :header-rows: 1

   * - trial, commit, threads
     - change
     - nets across NW, NE, SW, SE mouths (budgets 355, 38, 36, 360)
     - first route
     - after the repair: overflow, worst setup at ss, hold, clock skew
   * - B2 (run 19), f792ecd, ten
     - run 19's best region plan, as a reference
     - 424, 405, 436, 365 (at 106 um mouths, budgets 195 to 199; run 19's zones)
     - 8,464
     - 10,295, -4.22 ns, -0.463 ns, 1.189 ns
   * - S0, 6a8c6a4, four
     - tables beside the captures, no region
     - 385, 37, 35, 416
     - 805
     - 1,319, -5.14 ns, -0.034 ns, 0.623 ns
   * - S1, a0ea0b0, four
     - each wide channel a partition region of 9.2% (tap cells counted)
     - 318, 35, 35, 264
     - 242
     - 667, -2.27 ns, -0.040 ns, 0.619 ns
   * - S2, 9f4b65f, ten and four (equal)
     - free cells only in the partitions, 10% each, least cut of six seeds; side channels'
       inner mouths under a blockage
     - 362, 35, 35, 248
     - 476
     - 808, -3.23 ns, +0.053 ns, 0.420 ns
   * - S2b, S2 with two repair rounds, four
     - a second repair round on global routes
     - as S2
     - 476
     - 1,545, -5.35 ns, -0.292 ns, 0.959 ns

The gate (no overflow at an inner mouth, at most 116 overflowing cells after the repair, setup
at ss within about 5% of the period) was missed by every trial. In the congestion report after
the repair, S1 overflowed where the side channels enter the centre's corners (391 of the 497
overflow units of the report in the 100 um bins from (400, 400) to (700, 600) and from (400,
800) to (700, 1000) um). S2 blocks those mouths and overflows at the north-west mouth instead
(404 of 735 in the bins from (600, 900) to (900, 1100) um), where 362 nets cross against
355. The partition cut 219 nets there, and of the 362 crossing nets 227 are nets of the scan
netlist with their own driver, 40 are netlist nets whose driver is now a buffer, 95 are new
nets driven by buffers that the repair after global placement added, and 2 have over 60 pins. A second repair round made every figure worse,
as it did in run 16.

Worst paths after the repair, S2 (``grouted_paths_after_func.txt``):

.. code-block:: text

   -3.228   u_lms.slot_token_q[10]$_DFF_PN0_/Q   u_lms.g_pol[0].u_cmac_b.product_ir[17]$_DFF_P_/D   slew 1.225 ns at _59307_/B
   18 of the 20 worst paths start at u_lms.slot_token_q[10], 2 at u_lms.kind_table

In S1 the worst were the same select into ``u_lms.g_pol[1].u_cmac_b`` (-2.27 ns) and the west
table's ``forward_q`` into the products of ``u_predistort_h`` (-1.76 ns, slew 1.58 ns at a wire
buffer).

The partitions are the same at four and ten threads, and S2's first and repaired global routes
are equal at both, so the placement does not depend on the thread count.

Global routes over the macros, counted by the new line of the global-route stage (guides more
than 10 um inside a macro on met1 to met4): run 18 33 boxes on 9 nets, S0 47 on 15, S2 17 on 5,
S2b 40 on 9.

ECO timing room on S2's repaired global route (``scripts/eco_room.tcl``, STAGE=grouted, parasitics
of the global routes, so an estimate before extraction):

.. code-block:: text

   PASS u_lms.g_pol[0].u_index: worst setup slack 2.870 ns from its squares, the rounding adds 2.114 ns (round chain), margin 0.757 ns
   PASS u_lms.g_pol[1].u_index: worst setup slack 2.273 ns from its squares, the rounding adds 2.028 ns (round chain), margin 0.246 ns
   FAIL u_predistort_h.u_index: worst setup slack 1.551 ns from its squares, the rounding adds 2.132 ns (round chain), margin -0.581 ns
   FAIL u_predistort_v.u_index: worst setup slack 0.796 ns from its squares, the rounding adds 2.505 ns (round chain), margin -1.709 ns

Run 18's repaired database was short at all four (-1.35 to -3.07 ns, run 19).

The clock at S2's repaired global route: clk_dsp sinks from 3.034 to 3.454 ns at ss with the
derates, skew 0.420 ns, within the targets of 3.5 and 0.6 ns on the global routes' parasitics;
the targets are judged on sign-off's extraction.

Clock-pin slew at tt on S2's repaired global route (one session a corner, global-route
parasitics): 1,231 of the 5,006 flop clock pins over 150 ps, worst 199.2 ps at
``u_lms.history_im[1][4]``, and 7 of the 12 SRAM clock pins, worst 438.5 ps at ``u_table_v1``
clk1. The slow flop pins hang from clkbuf_8 leaves of 15 to 20 sinks (80 to 103 fF) and
clkbuf_4 leaves of 9 to 12; the SRAM clock pins are driven over about 500 um of side channel.
Branch ``h_clock2`` (commit 7993701, not merged) sizes each leaf to its sinks (clkbuf_4 up to 8,
clkbuf_8 up to 12, clkbuf_16 above and at every SRAM clock pin): no flop pin over 150 ps (worst
131.4 ps) and one SRAM pin at 155.4 ps, but skew at ss 0.400 to 0.536 ns (0.562 ns with the
derates, insertion to 3.505 ns), hold +0.053 to +0.014 ns and overflow 808 to 864, because the
larger leaves load four trunks of about 1.3 mm that carry 410 to 450 fF on global routes. Not
merged until the trunks are repeated or balanced on global routes.

Detailed route of B2, stopped
-----------------------------

Ten threads, the flow's route stage, markers at the end of each pass:

.. code-block:: text

   pass 0   93,730   14 min
   pass 1   66,740   12 min
   pass 2   64,422   13 min
   pass 3   45,611   23 min

It was stopped in its fifth pass, about 70 minutes in, as not converging.

Detailed route of S2
--------------------

The flow's route stage at ten threads (commit 9f4b65f) on S2's repaired global route (808
overflowing cells, the gate missed), as the best plan carried towards its budget of 13 passes.
Markers after each pass and the time at which the router wrote its report:

.. code-block:: text

   pass 0   42,486
   pass 1   26,074   17:56
   pass 2   24,984   18:04
   pass 3   12,081   18:15
   pass 4    7,872   18:24
   pass 5    7,153   18:33
   pass 6    6,523   18:43
   pass 7    6,245   18:52
   pass 8    6,139   19:06
   pass 9    5,976   19:32
   pass 10   at 20% with 5,976 at 19:50, stopped

The route started at 17:41. The last three passes gained 3% and took 14, 26 and more than 18
minutes, so at that rate the three passes left of the budget would have run past the session,
and the route was stopped in its eleventh pass as not converging. It leaves three times run
18's 1,941 markers, although its global route overflowed less (808 against 1,164 cells).

Markers of pass 9 by ``scripts/marker_map.tcl``, and ``r20_markers_s2.png`` by
``scripts/marker_picture.py``:

.. code-block:: text

   5976 markers: 2,964 met1 shorts, 1,490 met2 shorts, 510 met1 and 394 met2 spacing, 351 met3 shorts, 138 met4 shorts
   3,139 between the channels and the centre, 2,594 in the vertical channel u_cap_ref_h/u_table_h1,
   113 in the centre, 73 over u_table_h1, 21 in the channel u_table_v0/u_cap_fb_v, 20 over u_table_v0, 16 over u_cap_ref_h
   100 um bins: (800, 1000) 1,294, (700, 1000) 1,262, (1200, 400) 1,009, (700, 900) 899, (800, 900) 835, (900, 900) 279

About 4,590 of the markers lie in the 300 by 200 um from (700, 900) um: the north-west mouth and
the lowest 100 um of the north channel, beside the north-west capture's east edge, where the
channel's partition stands densest (bins to 83.7% at placement) and 362 nets cross a mouth
budgeted for 355. Another 1,009 lie at the south-east channel's mouth beside the south table's
north-east corner. The rest of the core is nearly clean. The cause therefore stays the demand
at the mouths: the wide channels halved the mouths, but the north-west one carries more than its
budget and its channel is densest beside it, and the next floorplan step is a lower share and an even density in the channels near
their mouths, judged at global routing with the census.

No repair after routing, fill or sign-off was run on this route, since it is past no gate.
