Run 03: placement at one tap
============================

``make place`` took the one-tap netlist through synthesis, floorplan, the macro ring,
pins, taps, the power grid, scan replacement, global placement, chain stitching and
detailed placement in 12 minutes on 8 threads. It is the first run whose placed timing
counts for the RTL.

The core is sized from the cell area after scan replacement, 485,093 um², which at 44%
beside 1,901,004 um² of macros gives 2122.6 x 1415.0 um at 3:2. The ring needs only
2006.0 x 1390.6 um, so utilization sets the outline. Rows are snapped to the site grid,
which gives 2122.90 x 1417.12 um and 43.8%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 75,483
   * - worst setup slack, func, ss_100C_1v60, ideal clocks
     - -0.329 ns
   * - total negative slack
     - -4.8 ns
   * - worst hold slack, ideal clocks
     - +0.579 ns
   * - worst setup slack, shift
     - +6.206 ns
   * - buffers from repair_design
     - 1,392 (1,433 slew and 274 capacitance violations before)
   * - scan chains
     - seven of 705 or 706 flops on ``clk_dsp``, one of 131 on ``clk_reg``

The worst paths start at the read data registers of the tables (for example
``u_table_v1.read_data_q[1]``) and end in the partial products of the predistorter's
12 x 12 multiply. The register is a ``sdfxtp_1`` whose output wire runs from the table's
pins into the central region, with a 1.28 ns slew::

   u_table_v1.read_data_q[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)  0.088 pF  1.276  1.533
   ...
   u_predistort_v.prod1_qq_q[20]$_DFF_PN0_/D                               11.555
   -0.329   slack (VIOLATED)

That is within the 5% bound of the period (-0.6 ns), so the RTL is left as it is. Timing
repair after the clock tree sizes this register first. Should it still fail after routing,
the plan's spare latency allows a second register at the table's data pins.

The constraint checks of sign-off (``signoff run --early`` on the placed database) pass:
lock, taps, constraints, exceptions and SDC, with 24,716 timed endpoints. The floorplan
check passes every item but one. The local density around the engine's first index unit,
``u_lms.g_pol[0].u_index``, is 57.0% against the plan's 55%, so it stands open in
``signoff/pending``. The other three index units are at 53.7%, 54.8% and 49.2%, and the
central region at 55.0%.
