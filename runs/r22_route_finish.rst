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
counted 21,811, 8,010, 7,211, 4,393 and 3,025 markers after its first five passes (by 06:52).

CI on commit 4ad1afc in a clean clone with an empty home folder, at four threads: 10 passed, 0
failed, the floorplan check open only as listed (786 s of steps).
