Run 15: closure, first steps
============================

Run 15 puts revision 3 of the plan into the flow and reads run 14's databases again. It
is not a whole ``make signoff``. Its parts ran on 2026-12-22 from commit 67143e8 and the
scripts of commit 09e68d5, each in a build folder of its own.

Modes
-----

On run 14's clock-tree database at ss, with placement estimates, the worst setup slack
reads as follows.

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Setup slack, ns
   * - shift alone
     - +6.915
   * - func after shift
     - -0.086
   * - shift after func
     - -11.674
   * - shift after func, the timer cleared first
     - +6.915

``read_mode`` in ``flow/common.tcl`` clears the timer and reloads the parasitics, and
every stage now uses it. The post-route stage read run 14's routed base with each corner
extracted by the kit's rules: functional setup -5.725 ns, shift setup +5.570 ns, hold
-0.048 ns. Run 14's shift figure of -12.824 ns was the artifact. Sign-off read -5.86 ns.

Global routing
--------------

The new global-route stage ran on the clock-tree database of ``make groute`` with the
scripts of 09e68d5 (placement and clock tree with the scaled estimates). The clock-tree
stage gave -0.073 ns of setup and +0.052 ns of shift hold.

The 20 worst functional paths before repair all start at
``u_table_h1.read_data_q[20]`` (``reports/grouted_paths_before_func.txt``)::

   slack_ns startpoint                            endpoint                                     slew_ns  cap_pf   worst slew at
   -5.448   u_table_h1.read_data_q[20]$_DFF_P_/Q  u_predistort_h.prod1_qi_q[20]$_DFF_PN0_/D    5.717    0.393    _54161_/A0
   -5.372   u_table_h1.read_data_q[20]$_DFF_P_/Q  u_predistort_h.prod1_qi_q[22]$_DFF_PN0_/D    5.717    0.393    _54161_/A0

This is one kind of path. The table's read register stands at the outer end of its
channel and drives 0.393 pF of global route, with a 5.7 ns slew, to the first gate of the
multiplier. The 20 worst shift paths are register-port bridge paths with 6.3 ns or more of
slack. Overflow before repair was 512 gcells (476 in run 14), and the wire 3.52 m.

The first form of the repair, with the global router following each edit, stalled. On run
14's database ``repair_design`` printed no progress row in 11 minutes (attempt 15g-a), and
in the new flow it stopped with GRT-0232. Without the incremental router it took about
three to four minutes and mended 541 slew and 282 capacitance misses with 642 buffers and
485 resized cells (attempt 15g-b, run 14's database), and 475 and 272 misses with 592
buffers in the new flow. Setup repair on those parasitics took the worst path from -5.868
to -2.044 ns in attempt 15g-b before the utilization limit of 70% stopped it. That limit
was taken out. The stage now routes globally once more after the repair. In the new flow
it changed 13,637 cells in 977 s (``reports/grouted_timing.txt``)::

   grouted after func: worst setup slack -3.147 ns, total -331.8 ns, worst hold slack -0.043 ns, 181 slew and 249 capacitance misses
   grouted after shift: worst setup slack 6.603 ns, total 0.0 ns, worst hold slack -0.043 ns, 181 slew and 249 capacitance misses

Setup at ss is 3.1 ns short, against the goal of about 0.6 ns, so this repair alone does
not meet revision 3's entry point for detailed routing. The table read registers still
start the worst paths, and the move of those registers to the inner end was not made.

Detailed routing
----------------

Attempt 15a carries run 14's base route on from its five-pass gate (11,447 markers) in
one call to the router's end, at seven threads. Its first try stopped with DRT-1231 on
``u_precancel.mod_v_q[13]$_DFF_PN0_/RESET_B``. The wires of that pin's net (``net568``,
the reset tree) were taken off and the route started again.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 11,578
     - 11,521
     - 11,520
     - 9,839
     - 8,881
     - 7,863
     - 7,087
   * - Minutes
     - 1.3
     - 1.4
     - 0.7
     - 15.7
     - 14.6
     - 10.7
     - 10.5

The first three passes keep the stored wires. From pass 3 the markers fall by about a
tenth a pass, at 10 to 16 minutes a pass. Passes 7 and 8 gave 6,637 and 5,792. At that rate the route
does not reach zero within the budget of 150 minutes. The route was still running when
this record was written, and its later passes are not in it.

Detours
-------

``scripts/detour_report.tcl`` on run 14's routed base found 549 nets over 1.5 times their
span and 100 um longer (194 mm of extra wire), and 198 nets with over 50 um in the edge
gaps (69.6 mm there). The capture write-data nets of the south captures lead. The cause in
global routing was not yet fixed.

Not done
--------

- Clock tree: the comparison of routed and estimated clock-net capacitance ran, but its
  arrivals at ss came out 0.5 to 1.3 ns earlier routed than estimated, against sign-off's
  3.706 ns. The script's reading was not resolved, and the tree was not balanced on global
  routes.
- The detailed route of the new flow, antenna repair, the repair after routing, DRC, LVS
  and the u_table_v0 edge were not run. The ECO stage's changes were not run.
