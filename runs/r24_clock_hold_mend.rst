Run 24: clock trees, chain end and hold mended on run 23's route
================================================================

Release 1.2 (run 23) routed clean and passed DRC and LVS, but missed hold at every corner and
the clock targets by more than release 1.1 had. This run mends those causes on run 23's
routed database, in two new stages after routing, and takes both revisions through GDS,
sign-off and hand-off again. Everything up to the routed stage is run 23's, in main's build
at ten threads; no stage before it ran again.

Causes
------

Read on run 23's databases and the flow's extraction, one corner at a time, in analysis
sessions outside the flow (the postrouted stage prints the figures at ss again):

- At ss_100C_1v60, with the constraints' derating, the clk_dsp sinks of the ``u_lms`` branch
  reached their flops at 3.74 to 4.00 ns and those of ``u_capture`` at 3.69 to 3.88 ns,
  against 3.21 to 3.57 ns on the free branch and 3.15 to 3.31 ns on ``u_regs``. The tree
  stage balances the branches on placement estimates; on the routed wires the two gated
  branches, whose trunks run from the pin to their clock gates, came out 0.4 to 0.5 ns late.
  Every hold miss ended in ``u_lms`` or ``u_capture`` and started in another branch (20, 55
  and 69 endpoints at ss, tt and ff in these sessions), on the scan inputs where sign-off
  reported them.
- The ``clk_reg`` tree from the tree builder: 25 buffers, 16 leaves of ``clkbuf_16``, each
  over bridge flops as far as 580 um apart, 0.83 to 0.92 ns of pin slew at tt on four of
  them.
- The clk_dsp leaves: 93 of them had a pin over 0.215 ns at ss (about 0.135 ns at tt; the
  slews at tt were 1.55 to 1.7 times smaller), the worst 0.23 ns at tt on a 20-pin
  ``clkbuf_8``.
- Chain 7 ended on ``u_bridge.wdata_q[28]``, 93 um from ``scan_out[7]``, where the nearest
  flop of the chain stood 73 um away on the routed database.

Stages
------

``postrouted`` (``flow/postroute.tcl`` with ``flow/mend_clock.tcl``) times the routed
database at ss on the routed stage's extraction, without derating, and

1. gives each clk_dsp leaf over the slew bound the smallest larger ``clkbuf`` whose drive
   scales its worst pin slew under the bound, and times the tree again on the same wires;
2. takes the lowest pad out of the latest sink's path while that path has one, each pad's
   measured delay coming off every sink below it, then from the top puts pads in front of
   each input below which every sink ends early, as many as keep its latest sink within the
   target, by the median pad delay, so that every sink lies within 0.40 ns below the latest;
3. builds ``clk_reg`` again with the tree stage's own procedures (read from ``flow/cts.tcl``
   without running it): leaves over clusters of at most 20 sinks within 90 um, then buffers
   over groups, the top two beside the ``clk_reg`` pin;
4. ends each chain on its flop nearest its ``scan_out``;
5. legalizes the new and changed cells with every other cell locked, and routes again the
   nets whose pins changed or whose cells moved and the nets that cross a changed cell on li1
   or met1.

``held`` (``flow/mend_hold.tcl``) reads that stage's extraction at all three corners, collects
every endpoint under 0.05 ns of hold in shift mode and in functional mode, and puts in front of
each the smallest of ``dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that takes its worst slack over
the margin without taking setup at the pin under 0.5 ns; then it routes the changes. The antenna
rounds, fill, extraction and GDS follow as before.

The layout was built with the stage scripts of commit 2d83e83. A later commit corrects two
comments in ``flow/mend.tcl`` and ``flow/mend_clock.tcl``; since a stage runs again when the
content of its inputs changes, the next ``make`` runs the stages from ``postrouted`` on again.

The first run of the postrouted stage
-------------------------------------

With the global router's incremental mode opened as the ECO stage opens it (the ECO stage's
layer adjustments, its default congestion iterations), five resized leaves beside the SRAMs
found no site, and the legalizer then freed the 301 cells within 10 um of them. The route
converged (12,060 markers after the first pass, none after the twentieth), but the 1,838
nets that changed went from 342.5 to 455.5 mm of wire: a 9.7 um net came back at 3,543 um,
and the clk_dsp branch net ``clock_dsp_3`` went from 1,752 to 5,055 um. On the stage's
extraction setup read -64.1 ns and hold -1.68 ns at 414 endpoints. The hold stage was
stopped before it edited anything.

Two changes followed, judged on the global routes alone (the guides' summed lengths of the
nets without wires, in sessions that stopped before the detailed route):

- A resized cell that finds no site keeps its old master and place (five leaves: 231, 234
  and 235, 20-pin ``clkbuf_8`` leaves, and 0 and 191, which drive SRAM clock pins). The
  changed cells fell from 311 to 143 and the nets to route again from 1,115 to 659.
- The incremental mode opens with no layer adjustment and two congestion iterations. Given
  only when the mode closed, these options, and the router's infinite capacity, changed none
  of the guides (355.0 mm for the 665 nets); given when it opens, the guides summed 296.9 mm
  with two iterations and 281.0 mm with infinite capacity, with 75 and 74 guide boxes inside
  SRAM outlines on met1 to met3, all at SRAM pins. Clock nets on met1 to met4 or met2 to met4
  in place of met3 to met4 changed nothing.

The second run
--------------

From 10:35 (``make build/xpic_tx/postrouted.odb``, ten threads)::

   clock mend: 4885 clk_dsp sinks from 3.004 to 3.809 ns at ss_100C_1v60, skew 0.805 ns, on the routed parasitics
   clock mend: 93 leaves resized
   clock mend: sinks from 3.010 to 3.775 ns with the leaves resized
   clock mend: 238 pads, delay 0.196 to 0.549 ns, median 0.297 ns
   clock mend: 69 pads to take out of the latest paths, sinks then from 3.010 to 3.586 ns
   clock mend: 26 pads at 26 inputs to add, sinks then from 3.188 to 3.586 ns (skew 0.399 ns predicted)
   clock mend: 69 pads taken out, 26 put in
   clock mend: clk_reg had 25 buffers over 131 sinks; 6 diodes on the nets taken out with pads and clk_reg buffers
   clock mend: clk_reg built again with 19 leaves, fanouts 2 4 from (756.0, 1392.8)
   clock mend: chain 7 ends on u_bridge.wdata_q\[19\]$_DFF_P_, 73 um from scan_out[7], in place of u_bridge.wdata_q\[28\]$_DFF_P_ at 93 um
   postroute: 143 cells new, changed or moved (an old cell at most 82.4 um), 659 nets to route again
   postroute: 0 markers after the route

Of the 93 leaves, 88 kept their larger master (36 ``clkbuf_4`` to ``clkbuf_8`` and 52
``clkbuf_8`` to ``clkbuf_16``); the legalizer moved 78 of them, by up to 82.4 um
(``clock_dsp_leaf_175``) and by 20 um or more for 24. The router went
from 7,295 markers after the first pass to none after the tenth, at 10:52. The 1,056 nets
that changed went from 236.4 to 238.5 mm of wire.

On that stage's extraction the clock-tree check, on a copy of the database with the nets
renamed as the extraction renames them, read clk_dsp from 3.104 to 3.664 ns at ss (skew
0.560 ns), 1.696 to 2.016 ns at tt (0.320 ns) and 1.104 to 1.299 ns at ff (0.195 ns). The
model had predicted 3.188 to 3.586 ns; the moved leaves and the rerouted branch nets are
not in it.

The hold stage, from 11:05::

   hold mend: shift 19 endpoints under 0.05 ns, worst hold -0.052 ns
   hold mend: func 19 endpoints under 0.05 ns, worst hold -0.052 ns, worst setup -2.421 ns
   hold mend: 19 delay cells put in, 0 endpoints left, worst hold now 0.051 ns in functional mode on the new cells' unrouted nets
   held: 0 markers after the route

Eighteen of the delay cells are ``dlygate4sd1_1`` and one ``dlygate4sd2_1``; 17 stand in front
of scan inputs, one in front of a table's forward-word data pin and one in front of an SRAM
data input. Its first two runs stopped on its own faults (a net name that the extraction had
renamed, then pins whose instance names hold brackets) before any edit was written.

Antenna rounds, fill and GDS
----------------------------

``make finish`` from 11:12 on the held stage::

   antenna round 1: 30 nets over their ratio, 0 markers
   antenna round 1 routed: 0 markers, 22 nets over their ratio
   antenna round 2 routed: 0 markers, 8 nets over their ratio
   antenna round 3 routed: 0 markers, 6 nets over their ratio
   repaired func: worst setup slack -2.420 ns, total -185.6 ns, worst hold slack 0.048 ns
   repaired shift: worst setup slack 6.660 ns, total 0.0 ns, worst hold slack 0.048 ns

The GDS was streamed at 11:33. 50,427 cells besides taps, fill and decaps (2,562 of them
antenna diodes; run 23: 50,480 and 2,587), and 39,043 fill and decap cells.

ECO revision
------------

``make eco FLOW_THREADS=10`` from 11:40 on this run's ``final.odb``, with the patched synthesis
of run 23 (its inputs unchanged)::

   eco: 148 cells added, 491 nets routed again
   eco_repair: func after setup repair: ss_100C_1v60 setup 0.119 ...
   eco_repair: 0 cells added, 22 resized, 16 moved, the farthest 85.7 um
   eco_repair: 0 markers after the route, 0 of them as the patched route left them
   eco_repair: 1 rerouted nets over their antenna ratio
   eco final func: worst setup slack -2.420 ns, total -188.7 ns, worst hold slack 0.049 ns

The cell count against the base revision: 148 added (146 of the rounding logic and 2 diodes),
9 moved, 13 resized, none removed. The paths through the new cells end at -0.139 ns at ss on
the ECO revision's own extraction.

Bench list
----------

Sign-off's design check allows twelve bench runs, and the fifteen of commit 256133b failed it
(``bench/runs: 15 runs (at most 12)``). Commit 2ba7b6c groups tests that the bench already
had into two runs, ``resets`` (``reset_dsp`` and ``reset_reg``) and ``races`` (``abort_end``,
``reset_dsp_access`` and ``reset_reg_auto``, both domains reset between them, since each
starts from the state after reset; without the resets ``reset_dsp_access`` read STATUS
0x2c before its sweep and ``reset_reg_auto`` a PASS_COUNT of 0x18). On the RTL before the
mend of commit 692f84f the ``races`` run still fails in each of its tests: ``abort_end`` at
351 us, ``reset_dsp_access`` from 4.62 ms and ``reset_reg_auto`` at 7.62 ms, with the messages
that run 23's record gives for each test alone. ``make bench``, ``bench-taps``, ``eco-bench``
and ``eco-bench-taps`` pass with the twelve runs. Before the regrouping, sign-off's bench,
coverage, mutants and gate-level simulation passed with the fifteen runs on run 23's
netlists (a partial run of those checks alone).

Sign-off
--------

``SIGNOFF_RECORD=1 bash scripts/signoff.sh`` for each revision, as ``make signoff`` runs it, at
five cores each: the base revision from 11:57, the ECO revision from 12:06. A first base run
from about 11:50 was stopped once its design check had failed on the fifteen bench runs (see
above). Partial runs of the timing, clock, antenna and electrical checks on each revision,
before the full runs, gave the figures for ``signoff/pending``.

::

   SIGNOFF OPEN xpic_tx (not signed off): 26 passed; open: antenna, slack, clocks, electrical;
     not applicable: frozen, rebuilt, levels, record
   signoff: xpic_tx with 0 failed and 4 open
   SIGNOFF OPEN xpic_tx_eco (not signed off): 26 passed; open: antenna, slack, clocks,
     electrical; not applicable: rebuilt, levels, faults, record
   signoff: xpic_tx_eco with 0 failed and 2 open

On sign-off's extraction, base revision:

- setup -2.4196 ns at ss (335 of 10,346 endpoints, 185.8 ns in all), against -2.469 ns in
  run 23, from ``u_lms.slot_token_q[10]`` into a multiplier of the engine;
- hold +0.230 ns at ss, +0.083 ns at tt and +0.048 ns at ff, in both modes (run 23: -0.101,
  -0.136 and -0.106 ns);
- clock slew 180.79 ps at tt at ``u_bridge.addr_q[10]``, 47 of 5,004 register clock pins over
  150 ps (run 23: 920.61 ps, 511 pins). The pins over are those of ``clock_reg_leaf_7``, a
  ``clkbuf_4`` over 10 bridge flops (the tree stage's procedures give a ``clkbuf_4`` up to 12
  sinks), of ``clock_dsp_leaf_235`` and ``clock_dsp_leaf_234`` (0.205 and 0.154 ns on the flow's
  extraction), two of the five leaves beside the SRAMs that found no site for a ``clkbuf_16``,
  and of ``clock_dsp_leaf_43`` (a ``clkbuf_16``, 0.152 ns);
- the own clock-tree check: 3.104 to 3.667 ns at ss (skew 0.563 ns), 1.696 to 2.016 ns at tt
  (0.319 ns), 1.104 to 1.299 ns at ff (0.194 ns); insertion misses 3.5 ns at ss on the
  ``u_lms`` branch, whose paths the mend took every pad out of;
- 6 nets over their antenna ratio, 1,823 slew and 509 capacitance pins over at ss, routing,
  DRC and LVS passing, 96.95 mW on the workload, IR drop 0.329% on VDD and 0.302% on VSS;
- the floorplan check open on five items, chain 7 passing on the final chains (73 um against
  at most 83 um; CI's check of the placed database reads 93 um against 81 um), the ECO room
  open at all four indexes (0.440 to 1.514 ns against 2.110 to 2.834 ns), scan shift and the
  reset check passing.

The bench, coverage, mutants and gate-level simulation ran the twelve runs, ``races`` and
``resets`` among them, on the synthesis netlist and on the final netlist.

ECO revision on sign-off's extraction: setup -2.4201 ns at ss (339 endpoints, 188.8 ns in
all), hold +0.228, +0.081 and +0.049 ns at ss, tt and ff, clock slew 184.25 ps at tt (47
pins), the clock-tree check 3.106 to 3.666 ns at ss (skew 0.561 ns), 8 nets over their
antenna ratio (the base revision's 6, and ``eco_u_lms_g_pol_1_u_index_sum3_0`` and ``net2124``,
both on met3 and under 10% over, which the timing repair routed again), 97.07 mW, IR drop
0.329% and 0.302%; the frozen check and the ECO cell count pass (148 added, 9 moved, none
removed).

Hand-off
--------

``make handoff FLOW_THREADS=2`` for each revision from 12:13, each corner's timing view in a
session of its own: ``scripts/check_handoff.tcl`` passed 70 items on each.
``scripts/handoff_figures.py`` read the integration guide's port figures from the base
revision's models; the ECO revision's differ from them by at most 0.017 ns (register port
outputs, clock to output at ss).

What was not run
----------------

- A second clock mend for the four leaves left over 150 ps and for the insertion at ss: a
  ``clkbuf_8`` for every ``clk_reg`` leaf, room beside the SRAMs for the three 20-pin leaves
  there, and a faster ``u_lms`` trunk (the latest sinks have no pad left on their paths).
- The tree stage itself: it still balances clk_dsp on placement estimates and builds
  ``clk_reg`` with the tree builder; the mend after routing corrects both on the routed
  wires, so a layout from the tree stage on would need the same mends.
- Antenna repair in the ECO revision after its timing repair's route, which left two nets
  over their ratio beyond the base revision's six.
- The resizer's repair after routing (setup, slew, capacitance), off as in run 23.
- The release bars (``signoff run --release``), which an open item fails by definition.

CI (``.ci/run``) on commit 96fd775 in a clean clone with an empty home folder, at four threads:
10 passed, 0 failed, the floorplan check open on its listed items (CI reads the placed
database, where chain 7 still ends at 93 um).
