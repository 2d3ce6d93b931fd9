Run 23: the mended RTL laid out again
====================================

Three races of the RTL broke the interface specification, and the flow extracted its own
parasitics with every via at 0 ohm. This run mends them, adds the testbench runs that show
them, and lays the base revision out again from synthesis in main's build at ten threads.

RTL
---

Each fault, its cause and its mend (commit 692f84f):

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - an abort performed in the last cycle of a capture or pass completed it and still
       cleared ``capture_valid``
     - ``xpic_regs`` decided the abort from the running state of one cycle and registered
       it, so the capture control and the engine acted one edge later, on an idle unit
     - ``capture_abort`` and ``pass_abort`` come from the decision of the same cycle
   * - a trigger that met a ``clk_dsp`` reset of three to five cycles ran twice after the
       release and set ``dropped``
     - the bridge's front end dropped its request level when it saw the ``clk_dsp`` domain
       stopped, after the domain had already performed the level on release, and raised it
       again; a reset shorter than the front end's synchronizer could see left the level
       up, and one taken during the reset was performed as well
     - the level stays up across a ``clk_dsp`` reset, which performs it exactly once after
       the release
   * - an auto capture started while a capture read waited behind an access that a
       ``clk_reg`` reset had withdrawn, so the read waited for the whole next capture
     - ``sequence_quiet`` saw the register bank's access state only, not a request waiting
       in the bridge
     - the bridge gives ``acc_wait`` for such a request and for one in its start cycle, and
       the sequencer starts nothing while it is high

The testbench gained three runs (commit f4d44fc), written from the interface specification
apart from the mends: ``abort_end`` (the abort swept cycle by cycle from 44 cycles before to
12 after the end of a capture, a tap pass and a table pass), ``reset_dsp_access`` (a trigger
raised from 90 ns before to 30 ns after ``rst_dsp_n`` falls, reset low for 3, 4 and 5
cycles, four phases of the two clocks) and ``reset_reg_auto`` (a capture read met by a
``clk_reg`` reset in auto mode with every pass refused, six phases). On the RTL before the
mend each fails at one, two and three taps and on the ECO revision's patched sources, with
these first errors:

.. list-table::
   :header-rows: 1

   * - run
     - first error before the mend
   * - ``abort_end``
     - STATUS 0x00000100 after an abort aimed 2 edges from the capture end, expected
       0x00000108 (completed) or 0x00000000 (stopped)
   * - ``reset_dsp_access``
     - STATUS 0x00000401 after a trigger raised 90.0 ns before rst_dsp_n fell (3 cycles
       low), expected 0x00000001 or 0x00000000
   * - ``reset_reg_auto``
     - read of aa9 repeated after a clk_reg reset acknowledged 11.40 us after the first
       one was taken, expected at most 7.34 us

After the mend every run of ``scripts/run_bench.sh`` passes at one, two and three taps, with
the SRAM models that return unknown data on a collision, and on the patched sources of the
ECO revision at one, two and three taps (``make eco-bench-taps``). The auto run's
``dpd_enable`` sweep takes eight steps where it took four, because a write in its start
cycle now holds the pass start one more cycle. Sign-off's bench list in ``design.json`` is
unchanged, so sign-off's bench, gate-level, coverage and mutant checks do not run the three
new runs; CI runs them through ``make bench-taps``.

Flow
----

* ``set_via_resistances`` (``flow/common.tcl``) sets the kit's typical resistances of mcon,
  via, via2, via3 and via4 before every extraction of the flow, as the hand-off views did
  alone (commit 1526cf7).
* A listed own check is open only when it printed its end line and failed on listed items
  alone at figures no worse than those in ``signoff/pending`` (``scripts/judge_own_check.tcl``,
  commit e52f928).
* The ECO stage and its timing repair each run the router once in their session, through
  ``detailed_route_again`` (commit cf4712f).
* A partition region's share is now a ceiling (commit 149bad1), and the global placement
  depends on ``flow/units.tcl`` and ``flow/regions.tcl``, which were missing from its inputs.

First placement on the mended RTL
---------------------------------

The first pass from synthesis (commit 1526cf7's flow) kept the 10.3% cut of TritonPart for
``north_channel``, within the old tolerance of the 10% share. The region then held 71.1% of
its rows at global placement and 73.5% after repair (plan: 66%; run 21's exit2: 62.5% and
66.2%). The global route before repair overflowed in 1,031 cells and after the repair round
in 1,212 (exit2: 394 and 542). After the repair round, nets round ``u_lms.g_pol[0]`` near
(745, 1120) um had guides of about 3 mm for cells 150 um apart (``_05355_``, ``_05095_``,
``_29120_``), and setup on global routes was -24.584 ns, through a 13.7 ns slew at
``_42567_/A`` on ``u_lms.u_im[0][8]``'s paths. Its route was stopped in the first pass.

Two earlier passes in that placement put diodes on the global routes with
``repair_antennas``, to spare the antenna rounds after the detailed route. After the repair
round, five passes at a 30% margin put in 8,058 diodes (3,610 in the first pass, for 531
nets), and setup on global routes was -10.008 ns on ``u_lms.u_im[0][8]``'s paths, with a
7.8 ns slew. The pass without diodes above shows that those paths come from the detours, not
from the diodes, although the commit that took the diodes out (642eb38) gave them as its
reason; the count of diodes alone, a sixth of the cells, keeps them out. Before the repair
round, a 10% margin met 1,030 violations on the unbuffered nets and put 2,740 diodes in the
first pass, and the repair round then stopped with EST-0104.

Placement with the share as a ceiling
-------------------------------------

From global placement again (commit 149bad1), at ten threads. TritonPart's cuts of
``north_channel`` were the same, and seed 5 (9.1%, 253 nets cut) was taken over seed 1
(10.3%, 244); ``south_channel`` took seed 1 (9.1%, 211 nets cut). The placed database is the
same at four threads (CI's) and at ten.

.. list-table::
   :header-rows: 1

   * - figure
     - north_channel at 10.3%
     - north_channel at 9.1%
     - run 21, exit2
   * - north_channel rows at global placement, after repair
     - 71.1%, 73.5%
     - 63.3%, 66.6%
     - 62.5%, 66.2%
   * - global route overflow before repair, after
     - 1,031, 1,212
     - 504, 806
     - 394, 542
   * - setup on global routes before repair, after (ns)
     - -3.046, -24.584
     - -3.498, -2.326
     - -, -2.45
   * - total negative slack after repair (ns)
     - -814.4
     - -204.0
     - -276
   * - clk_dsp skew on global routes after repair (ns)
     - 1.124
     - 0.731
     - 0.71
   * - guide boxes over macros (nets)
     - 61 (13)
     - 8 (3)
     -

The floorplan check on this placement fails on six items, each listed in ``signoff/pending``
with its figure: the north channel's rows at 66.6% against 66%, the four index
neighbourhoods' whitespace (58.0 to 69.7% against 55%), and the end of chain 7, whose last
flop ``u_bridge.wdata_q[28]`` was chosen at global placement and stands 93 um from
``scan_out[7]`` after legalization, where the nearest of the chain stands at 71 um (limit 81).
The chain items now give the distance against its limit, so that a listed chain end can be
open while a broken chain never is.

Detailed route
--------------

Stage ``routed_first`` at ten threads, from 00:13 to 00:47, one call of the router for its
budget of 13 passes::

   markers after each pass   33,711 17,292 16,292 4,074 1,106 652 329 202 137 118 56 34 7

The 7 left were met1 spacing (4), met1 shorts (2) and a met2 spacing fault. Stage
``routed_finish`` went on from those wires (00:47 to 00:51) and counted 14, 14, 14, 1, 1 and
0, with no pin left without access point (no DRT-1231), so the route is clean. The antenna
check then counted 793 nets over their ratio.

Antenna rounds
--------------

Each round in a session of its own, at ten threads; markers after each pass of the router:

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - markers after each pass
     - nets over their ratio after
   * - 1 (00:51 to 01:12)
     - 891 diodes in free sites for 982 violating pins on 707 nets, the farthest 9.8 um
       from its gate
     - 8,553 1,292 848 305 188 141 64 39 39 1 1 0
     - 230 (793 before)
   * - 2 (01:12 to 01:36)
     - ``repair_antennas``, 1,163 diodes
     - 6,204 1,471 1,344 665 489 403 383 324 208 180 98 44 8 8 0
     - 66
   * - 3 (01:36 to 01:57)
     - ``repair_antennas``, 405 diodes
     - 1,349 334 332 109 98 83 83 2 2 1 1 0
     - 24

So the routed stage is clean of router markers, with 24 nets still over their ratio after its
three rounds; the repair after routing has three rounds of its own.

Repair after routing
--------------------

The first run of ``postrouted`` stopped in ``repair_design`` with RSZ-0074: the global router
reads the routes of routed nets from their wires, and the resizer could not make a tree of
the wires of ``net1745`` (driver ``rebuffer1754/X``, 3 pins, ``found route to 1 pins,
expected 2``). A full ``global_route`` first routes no net, since every net has wires, and
clearing the guides changed nothing. The stage now lists such a net, ends with status 3, and
make runs it again, which first takes the listed nets' wires off and routes them globally.
The second run passed with that one net listed.

Timing of the routed stage
--------------------------

The routed stage's database, extracted in a session of its own with the kit's via
resistances (``routed_*.spef``) and timed by ``flow/timing.tcl`` (three corners loaded, worst
over them), before any repair after routing::

   routed func: worst setup slack -2.470 ns, total -187.1 ns, worst hold slack -0.025 ns
   routed shift: worst setup slack 6.320 ns, total 0.0 ns, worst hold slack -0.025 ns

``scripts/check_clock_tree.tcl`` on the same database and parasitics::

   FAIL ss_100C_1v60 skew: 0.778 ns against at most 0.600 ns, from 1.704 to 2.482 ns
   PASS tt_025C_1v80
   PASS ff_n40C_1v95

(run 22, on trial exit2's finish stage without via resistances: setup -2.822 ns, total
-290.5 ns, hold -0.083 ns, skew 0.822 ns at ss).

Its repair (02:08 to 02:11) put in 63 hold buffers in shift mode, resized 1,519 cells,
cloned 63 and took setup from -2.47 to -0.855 ns in its first setup pass; 2,036 cells were
new or changed, and 5,664 nets lost their wires. The incremental global route of those nets
took nine minutes. The router's first pass (21 minutes) then counted 149,727 markers, among
them 94,546 met1 and 29,933 met2 shorts, and its second pass 134,320 at 30%. The nets whose
wires cross a changed cell keep those wires over its pins, so the stage now takes them off
too (``nets_over``, as the ECO stage does, with the cells sorted into 20 um bins). That run
was stopped and the stage started again at 02:51. The change to ``flow/wires.tcl`` made make
start the routed stage's antenna rounds again, although they do not call ``nets_over``; that
run was stopped at once, its input record had been renewed, and ``routed.odb`` of 01:57 was
touched so that make kept it.

The second run of ``postrouted`` (from 02:51) again listed ``net1745`` and ran once more. Its
repair gave the same figures, and legalization moved the new and changed cells by 1.4 um on
average and at most 358.2 um. ``nets_over`` found 6,394 signal nets and 161 clock nets
crossing the 2,036 new or changed cells; the clock nets keep their wires. With those, 8,703
nets lost their wires. Their incremental global route had not ended at 03:45, after more than
45 minutes, when the session's work was landed, so this run has no router figures. The
repair after routing, its antenna rounds, fill, GDS and sign-off were not reached in this run.

What was not run
----------------

Neither revision went through ``make signoff`` on the mended RTL, and no hand-off views were
written from it, so the README's table, ``runs/signoff.csv`` and the integration guide's
timing figures stay those of run 18 (release 1.1). The ECO revision's patched sources were
synthesized (44,462 cells, 400,874 um², against the base's 44,190) and their testbench runs and sign-off function checks
(lock, design, bench, coverage, mutants) pass, with mutant 93 surviving as before. The ECO
stage itself, with its single route per session, has not run.

CI (``.ci/run``) on commit c69a84f in a clean clone with an empty home folder, at four threads:
10 passed, 0 failed, the floorplan check open on its six listed items.
