Run 14: release 1.0
===================

Run 14 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=1`` in a fresh clone of the
repository with an empty build folder, followed by ``make handoff`` for each revision. It
ran from 23:56 to 03:14 (197 minutes) on the scripts of commit 505446b, the release
commit.

The clone was made at commit cad6d1e and brought forward to 0802510 at 01:24 and to
505446b at 02:19, while the base revision was in detailed routing, because attempts 13c
to 13e of the ECO stage were still going on. Those commits change only ``flow/eco.tcl``,
``flow/wires.tcl`` and ``signoff/pending``. Every stage read those files after the last
change, and the stages before read files that 505446b leaves as they were, so the run is
that of 505446b.

Base revision
-------------

The base revision reproduced run 11b figure for figure. Placement ran at ten threads
here and at four in run 11b, and the detailed router's first pass counted 62,540 markers
in both. ``runs/signoff.csv`` came out the same for every figure. The verdict::

   SIGNOFF OPEN xpic_tx (not signed off): 22 passed; open: routing, antenna, drc, lvs,
     slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record
   signoff: xpic_tx with 0 failed and 3 open

Run 11b passed 23 checks. The lock comparison does not apply in a clone, which holds the
locked limits but not their source. The three open own checks are the clock tree, the
floorplan and the sign-off itself, all listed in ``signoff/pending``.

ECO revision
------------

The ECO stage patched the four index instances with 136 cells, routed 577 nets again in
three passes on the base route, put 17 diodes on the 11 rerouted nets that broke the
antenna rule and left none of them over it::

   eco: the base route left 11447 markers, so 0 clash rounds
   eco: 136 cells and 136 nets added
   eco: new cells legalized at most 35.9 um from their start
   eco: 11 rerouted nets over their antenna ratio, 17 diodes added
   eco: 0 rerouted nets still over their antenna ratio
   eco: 153 cells added, 577 nets routed again
   PASS cells added: 153 (at most 200)
   PASS cells moved: 0 (at most 500)
   SIGNOFF OPEN xpic_tx_eco (not signed off): 22 passed; open: routing, antenna, drc, lvs,
     slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record
   signoff: xpic_tx_eco with 0 failed and 2 open

Equivalence between the ECO netlist and the patched RTL passes, and so do the frozen check
against the base revision (8 items), the testbench on the patched sources, gate-level
simulation, mutants, scan shift and the reset check. One diode found no site within 60 um
and was placed on the second try with a window of 240 um, 663.5 um from its pin. Where that
pin lies was not examined.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - ECO revision
   * - setup slack at ss_100C_1v60
     - -5.86 ns, 886 endpoints
     - -5.66 ns, 940 endpoints
   * - hold slack at tt and ff
     - -0.048 and -0.037 ns
     - -0.067 and -0.049 ns
   * - router's checker markers
     - 11,920
     - 12,732
   * - DRC markers of the kit's deck
     - 3,591
     - 3,685
   * - LVS shorts
     - 252
     - 327
   * - nets over the antenna ratio
     - 826
     - 816
   * - clk_dsp insertion and skew at ss
     - 3.706 and 0.819 ns
     - 3.740 and 0.855 ns
   * - cell area
     - 468,283 um²
     - 469,624 um²
   * - power
     - 94.06 mW
     - 94.09 mW

The stage's own timing on its extracted parasitics, with all corners loaded, moved from
-5.006 to -5.080 ns of setup and from -0.046 to -0.125 ns of hold. Sign-off's figures above
are one corner at a time. The stage writes the base line of that report without a line end,
so the first ECO line follows it on the same line.

Hand-off
--------

``make handoff`` built and checked the views of the base revision (70 items pass, started at
02:03) and of the ECO revision (70 items pass, started at 03:17).

What was not run
----------------

The testbench at two and three taps was not run on the ECO revision's patched sources.
The router's checker figure of run 11b's records (11,884) leaves out the 36 met4 shorts
that the 11,920 above include.
