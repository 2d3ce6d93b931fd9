Run 22: the route's last markers, and trial exit2 through repair and sign-off
============================================================================

Run 21's trial exit2, the present flow's placement, ended its detailed route of 13 passes at
38 markers. This run looked for a way to clear them on the routed database, split the route and
the repair after routing into stages that each route in a session of their own, and took the
route to 3 markers and into its first antenna round.

The build folder of trial exit2 (commit f841845, stages to the global route at four threads,
the route at ten) was kept from run 21. The flow of main (commit d314d0d, then this run's
changes to ``flow/common.tcl`` and ``flow/settings.tcl``) was run from synthesis to the
global route in main's build, at four threads and again at eight: both times the global-route
database was identical byte for byte to exit2's. The route stage's commands did not change
(one call of the router, 13 passes, ten threads), so exit2's routed database and its
reports were copied into main's build as the new ``routed_first`` stage, with that stage's
input record made by ``make``. A fresh ``make signoff`` routes it again.

Markers left by the pass budget
-------------------------------

The 38 markers of exit2's route: 35 in the 100 um bin from (900, 700) um and 3 at (900, 900).
Those of the first bin lie on the table read multiplexer of the centre, between x 925 and 950
um and y 738 and 763 um: met1 shorts and spacing faults between the pins of small cells
(``nand2_1``, ``a22oi_1``, ``a221oi_1``, ``o21ai_0``) on the select nets of the multiplexer
and the ``table_rdata`` bits that come from the tables, 300 um and more away. Cell area there is
60 to 88% per 20 um bin and signal pins 139 to 163 per bin, against a median of 89 and a 99th
percentile of 152 over the die (``grouted.odb``); the first global route overflowed little
there (8 cells in that 100 um bin).

Each trial below is a session that read exit2's routed database, changed it and ran the
router on it, at five to eight threads. Counts are the router's after each pass.

.. list-table::
   :header-rows: 1

   * - trial
     - change before routing again
     - markers after each pass
   * - A
     - none
     - stopped in pass 0 by DRT-1231 (a pin without access point) at the reset pin of
       ``u_lms.g_pol[0].u_index.square_q_q[19]``, a net that nothing had touched
   * - F
     - none, with ``-no_pin_access``
     - the same DRT-1231
   * - B
     - wires taken off the 19 nets of the markers and every net of the cells within 2 um of
       a marker (188 nets)
     - the same DRT-1231
   * - C
     - B, and the net of that reset pin (``net559``, 59 pins)
     - 2,023, 816, 605, 391, 323
   * - D
     - the nets of the markers and ``net559`` (20 nets)
     - 317, 105, 94, 64, 64
   * - G
     - ``net559`` alone
     - 101, 62, 59, 37, 37, 28, 28, 28
   * - E
     - 205 cells within 8 um of a marker padded by one site and legalized, everything else
       locked; the nets of the 149 moved cells
     - 3,839 after pass 0, stopped
   * - H
     - 145 cells within 5 um padded and legalized (106 moved), their nets and every net whose
       guides cross a moved cell (637 nets)
     - 6,561, 2,002, 1,489, 1,050, stopped
   * - I
     - the 17 cells under the markers padded by two sites (15 moved), their nets (64)
     - 985, 465, 367, 254, 207, 171, 102, 89, 65, 59
   * - K
     - the 17 cells under the markers mirrored in place (68 nets)
     - 1,059, 531, 571, stopped
   * - L
     - A, and after the error a second router call in the same session with ``net559``'s
       wires taken off
     - 39,145, 22,363, 20,372: the second call routed the whole design from the start, stopped

So the router cannot route again a database that it wrote in an earlier session until the
wires of ``net559`` are taken off, and every rip-up, move or mirror round the markers made more
markers than it took away. Only going on with the wires as they are (G) reduced them.

The flow now
------------

* ``flow/route.tcl`` (stage ``routed_first``) routes to the budget of 13 passes and writes its
  markers to ``reports/route_first_drc.rpt``.
* ``flow/route_finish.tcl`` (stage ``routed``) goes on from those wires while markers remain,
  up to ``finish_passes`` (20) passes of the router, then repairs antennas if at most
  ``repair_marker_limit`` (100) markers are left, and writes ``routed``.
* ``detailed_route_again`` (``flow/common.tcl``) runs the router in the stages that route a
  database with wires (``routed``, ``repaired``). On DRT-1231 it lists the named pins in
  ``reports/STAGE_no_access.txt`` and ends with status 3; make runs the stage again (four
  runs at most), and each run first takes off the wires of the listed pins' nets.
* ``flow/postroute.tcl`` repairs a route with at most ``repair_marker_limit`` markers, its
  reroutes bounded by ``finish_passes``.
* ``flow/route_antenna.tcl`` runs one antenna round in a session of its own: check, diodes
  where a violation remains, and the changed nets routed again, up to ``finish_passes``
  passes. Make runs up to three rounds (stages ``routed_antenna_1`` to ``_3``), and the last
  round's database is ``routed``, its router report ``reports/route_drc.rpt``.
* ``flow/postroute.tcl`` (stage ``postrouted``) repairs a route with at most
  ``repair_marker_limit`` markers and routes the changed nets, once; its antenna rounds follow
  in sessions of their own (``repaired_antenna``), and ``flow/fill.tcl`` fills the rows and
  renames nets (``repaired``).
* ``FLOW_THREADS`` defaults to ten, the thread count of the routes of runs 18 and 21.

Why each round has a session of its own: the first form of the finish stage in this run, never
committed, repaired antennas in the session of its finish passes.
After those passes left 3 markers, ``check_antennas`` counted 768 nets over their ratio,
``repair_antennas`` put in 2,006 diodes, and the router's second call in that session counted
52,499 markers after its first pass and 24,489 after its second, which took 12 minutes, as
long as a pass of a route from the start. It was stopped. In trial L the second call after the
failed first one also began as a route from the start (39,145).

The finish stage
----------------

Stage ``routed_finish`` in main's build at ten threads (commit 4ad1afc): the first run stopped
in its first pass with DRT-1231 at the reset pin of ``u_lms.g_pol[0].u_index.square_q_q[19]``,
listed it and ended with status 3; make ran it again, which took the wires off ``net559`` and
routed from 05:57 to 06:20 (18 minutes for the router; 24.5 minutes for both runs)::

   markers after each pass    101 62 59 37 37 28 28 28 28 15 15 15 7 7 7 3 3

(17 counts over 20 passes; the router prints none for a pass without work). The 3 markers are
one met1 short between the output and the ``A1`` input of ``a22oi_1`` ``_74050_`` at (950.1,
752.2) um, the nets ``_33864_`` and ``table_rdata[77]``, in the table read multiplexer.

Antenna round 1
---------------

Stage ``routed_antenna_1`` on the finish stage's database, at ten threads, from 06:25:
``check_antennas`` counted 768 nets over their ratio (886 pins), ``repair_antennas`` put in
2,006 diodes and legalization moved 1,155 cells, and the router, in the session's first call,
counted::

   21,811  8,010  7,211  4,393  3,025  2,500  2,131  1,907  1,826

after its first nine passes, the last at 07:34, when it was stopped: the cells that
legalization moved for the diodes took their nets' wires with them.

Diodes in free sites
--------------------

A session on the finish stage's database put one ``diode_2`` for each of the 886 violating gate
pins in a free site within 10 um of the gate, in its row or two rows on either side, and moved
no cell: 767 pins got one (the farthest 16 um away, the search then not yet held to 10 um
Manhattan), 119 had no free site. The wires of the 651 nets with a new diode were taken off and
the router ran at five threads::

   10,208  1,715  1,378  626  398  332  301

after its first seven passes (20 minutes), when it was stopped for the flow's own run. That is
the first round of ``flow/route_antenna.tcl`` now (``place_diodes``, reach ``diode_reach`` =
10 um Manhattan; commit 062a6e4): on the same database it places 763 diodes for 886 pins on 648
nets, the farthest 9.8 um from its gate. Later rounds use ``repair_antennas`` for what is left.

A settings change made make run the finish stage again (07:36 to 07:59, ten threads): it gave
the same route, 38 markers to 3.

CI on commit 4ad1afc in a clean clone with an empty home folder, at four threads: 10 passed, 0
failed, the floorplan check open only as listed (786 s of steps).

ECO room and clock spread on the present placement
--------------------------------------------------

``make eco-room STAGE=grouted`` (``scripts/eco_room.tcl``, parasitics estimated from
placement, ss, functional mode) on main's global-route database, the same as exit2's::

   instance                 slack_ns added_ns   margin chain  worst endpoint (endpoints)
   u_lms.g_pol[0].u_index      3.001    2.123    0.879 round  u_lms.index_prev[0][7]$_DFFE_PP_/D (68)
   u_lms.g_pol[1].u_index      1.608    2.121   -0.512 round  u_lms.index_prev[1][7]$_DFFE_PP_/D (68)
   u_predistort_h.u_index      2.707    2.451    0.256 round  u_table_h1.addr1_q[6]$_DFF_P_/D (60)
   u_predistort_v.u_index      1.055    2.456   -1.402 round  u_table_v0.addr1_q[7]$_DFF_P_/D (60)

Two of the four keep the rounding's delay (run 19, on run 18's repaired database: none).

The clk_dsp sinks on the same database, with parasitics estimated from placement at ss, arrive
from 3.013 ns (leaf ``clock_dsp_leaf_154``, beside the south table) to 3.286 ns
(``clock_dsp_leaf_147``, registers of ``u_table_h1``), a spread of 0.27 ns; the global-route
stage reads 3.000 to 3.710 ns (0.709 ns) on global-route parasitics. So the spread above the
0.6 ns target comes from the clock's routed wires, not from the tree's buffering; it is not
yet measured on extracted parasitics.

Timing and clock tree of the finish stage's route
-------------------------------------------------

The finish stage's database (3 markers, before antenna repair and repair after routing) was
extracted in a session of its own (``flow/extract.tcl``, ``STAGE=routed_finish``, four
threads) and timed by ``flow/timing.tcl``::

   routed_finish func: worst setup slack -2.822 ns, total -290.5 ns, worst hold slack -0.083 ns
   routed_finish shift: worst setup slack 6.766 ns, total 0.0 ns, worst hold slack -0.083 ns

``scripts/check_clock_tree.tcl`` on those parasitics: insertion 1.699 to 2.520 ns and skew
0.822 ns at ss_100C_1v60 (limit 0.6 ns, FAIL); tt and ff pass (ff: 0.617 to 0.899 ns, skew
0.283 ns). The latest sinks at ss are registers of ``u_regs`` (2.520 ns), below its clock
gate ``u_regs.bank_clk`` and the buffered trunk that feeds it (``clock_trunk_u_regs``); the
earliest are registers of ``u_capture`` (1.699 ns), some of them within 50 um of those of
``u_regs`` (``u_capture.done`` at (821.6, 750.7) um, ``u_regs.pass_count[13]`` at (783.4,
715.4) um). With parasitics estimated from placement the same registers arrive at 3.05 and
3.09 ns, so the routed wires of the gated branch make the difference. The routed repair and
the clock's balance on extracted parasitics have not run on this route.

Antenna repair by jumpers
-------------------------

A session on the finish stage's database ran ``repair_antennas -jumper_only`` (768 nets over
their ratio), then the router for up to 20 passes at five threads: no diode went in, and the
router's counts (7, 7, 7, 3, 3) show no changed wire, so on detailed wires the jumper repair
did nothing. It was stopped.

The flow's first antenna round
------------------------------

Stage ``routed_antenna_1`` of commit 062a6e4 at ten threads on the finish stage's database, from
08:00: 768 nets over their ratio and 3 markers; ``place_diodes`` put 763 diodes for 886 pins on
648 nets (the farthest 9.8 um from its gate), and the router, in the session's first call,
counted::

   9,717  1,587  1,200  567  374  319  285  285  257  192  119  115  106  105  44  35  35
   35  34  15

after its 20 passes (08:45:55): 15 markers, and 221 nets over their ratio (768 before). Round 2
(``repair_antennas`` on the 221) began at 08:46 and counted 7,322, 1,841, 1,546, 775, 563, 437,
333, 285, 201 and 157 markers after its first ten passes; the session ended during it, so its
result, round 3, the repair after routing, fill and sign-off have not run on this route. Next:
finish the antenna rounds, then ``make signoff``.

CI on commit 062a6e4 in a clean clone with an empty home folder, at four threads: 10 passed, 0
failed, the floorplan check open only as listed.

What this run leaves open
-------------------------

* Routing: no route of the present flow has reached zero markers through its antenna rounds;
  the finish stage's 3 markers are one met1 short inside ``a22oi_1`` ``_74050_``.
* Clock: 0.822 ns of skew at ss on the unrepaired route, from the gated branch of ``u_regs``.
* ECO room: ``u_lms.g_pol[1].u_index`` -0.512 ns and ``u_predistort_v.u_index`` -1.402 ns
  against the rounding's delay, on placement estimates.
* The floorplan check's misses as listed in ``signoff/pending``; every other class waits for
  a route through repair and sign-off.
