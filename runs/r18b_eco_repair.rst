Run 18b: timing repair of the ECO revision
==========================================

Run 18b is the new ECO repair stage (``flow/eco_repair.tcl``) on run 18's databases, at four
threads in a worktree of its own. The base revision is run 18's ``final.odb``. The patched
database is run 18's ECO ``final.odb``, which the ECO stage of that run wrote before it
extracted, so it is what ``flow/eco.tcl`` now writes as ``patched.odb``. It was extracted
again with ``flow/extract.tcl`` (``STAGE=patched``). The stages ran by hand with the
variables that ``flow/flow.mk`` gives them, because the base flow has changed since run 18
and ``make`` would rebuild the base revision. No sign-off ran.

The ECO stage repairs nothing, and on the patched database the paths through the new cells
missed setup by up to 3.149 ns at ss, at ``u_lms.index_prev[0][0]``. On that path the square
register ``u_lms.g_pol[0].u_index.square_i_q[13]`` drives 0.280 pF with a 3.6 ns slew, and the
``and3_1`` cells of the rounding carry take 1.7 ns each into 0.09 pF.

What the first attempts found
-----------------------------

#. With every cell held but those of the ECO's nets and paths, the resizer stopped with
   RSZ-3006 when it buffered in front of a load that it could not touch
   (``InsertBufferBeforeLoads: Load pin 'wire2169/A' is dont_touch``). A net is now open
   only when every pin on it is on a cell that may change. Pin swaps stopped with ODB-0372
   on an input net that was held, so the setup repair skips pin swaps, cloning and buffer
   removal.
#. Repairing shift hold first and then reading the functional constraints made the next
   ``repair_design`` stop with ORD-2018 (``Pin is not ITerm or BTerm or modITerm``). The
   stage repairs in functional mode alone and times shift mode.
#. ``remove_fillers`` took out the 16,782 fill cells and left the 22,784 decaps, and 17 of
   the 33 resized cells found no site within 60 um. With fill and decaps taken out, 6 of 35
   found none, all at ``u_lms.g_pol[0].u_index``, and at 120 um two still found none. The
   window now doubles up to 240 um.
#. ``check_placement`` then failed with DPL-0011 on 62 tie cells, because the tie cells'
   padding was still set, and ``global_connect`` skipped ``VDD`` and ``VSS``, which the
   stage had held with every other net. The padding is cleared after legalization, the
   supply nets are never held, and every hold is cleared before legalization.

Result
------

The repair resized 35 cells (9 by ``repair_design``, the rest by the setup repair) and
added none. 29 of the resized cells moved, the farthest by 174.5 um. Against the patched
database these counts include 10 of the ECO's own cells. The router ran seven
passes over 199 nets, from 3,650 markers after its first pass to 1,775 after the seventh,
where the patched route left 1,981. 1,519 of the 1,775 are exactly as the patched route
left them. 7 rerouted nets stay over their antenna ratio, and no diodes were put in.

In the repair session, on the patched SPEF with the resized cells' extracted wires, the
worst setup slack through the new cells went from -3.149 to -3.025 ns after
``repair_design`` and to +0.167 ns after the setup repair (margin 0.1 ns), and the worst hold
slack there from 0.557 to 0.485 ns at ff.

On the extraction of the repaired database (``flow/eco_timing.tcl``, ``STAGE=final``) the
worst setup slack through the new cells is -0.239 ns at ss, at
``u_table_v1.addr1_q[7]``, against the +0.167 ns of the session. The moved cells' nets came
back from the router longer than their old extraction. Over all paths, functional setup is
-4.719 ns at ss in both databases (a base path of ``u_predistort_h``), and the total went from
-468.4 to -334.1 ns. ``scripts/count_eco.tcl`` on the repaired database against the base
passed: 140 cells added, 20 moved, 25 resized, none removed.

.. list-table:: Worst slack in ns, patched and repaired database, on their own extraction
   :header-rows: 1

   * - mode
     - corner
     - setup, all
     - setup through eco_*
     - hold, all
     - hold through eco_*
   * - func
     - ss_100C_1v60
     - -4.719, -4.719
     - -3.149, -0.239
     - 0.131, 0.132
     - 1.904, 1.679
   * - func
     - tt_025C_1v80
     - 0.876, 0.875
     - 4.644, 6.031
     - 0.019, 0.020
     - 0.927, 0.808
   * - func
     - ff_n40C_1v95
     - 1.355, 1.355
     - 7.786, 8.608
     - -0.016, -0.015
     - 0.557, 0.486
   * - shift
     - ss_100C_1v60
     - 6.944, 6.944
     - 34.351, 37.261
     - 0.131, 0.132
     - 1.904, 1.679
   * - shift
     - tt_025C_1v80
     - 8.554, 8.555
     - 42.144, 43.531
     - 0.019, 0.020
     - 0.927, 0.808
   * - shift
     - ff_n40C_1v95
     - 9.137, 9.137
     - 45.286, 46.108
     - -0.016, -0.015
     - 0.557, 0.486

The worst hold over all paths (-0.016 ns at ff) is a scan path of the base revision
(``u_capture.ref_h_q[23]`` at its ``SCD`` pin), which the repair may not touch.

What is open
------------

- The paths through the new cells still miss setup by up to 0.239 ns at ss, at the table
  address registers of ``u_predistort_v``. The repair sizes on the old extraction of each
  moved cell's nets, and 29 cells moved up to 174.5 um.
- Shift mode is timed but not repaired (ORD-2018 above).
- The 7 nets over their antenna ratio have no diodes, as the ECO stage leaves its own on a
  base route with markers.
- The 29 moved cells fail the ``placement`` item of the ECO revision's ``[frozen]`` table,
  which allows no start cell to move, although the specification allows 500.
- The stage's check that the repair stays within the cells left by the limit of 200 has
  not been seen to fail, as the repair added none.
- The diode path, ``make eco-bench-taps`` and sign-off of the ECO revision did not run.
