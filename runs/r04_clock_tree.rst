Run 04: clock tree
==================

The clock tree was built on a copy of the run 03 placed database with ``flow/cts.tcl`` and
measured with ``scripts/check_clock_tree.tcl``, which times ``clk_dsp`` from its pin to
every flop clock pin and to the sixteen SRAM clock pins at each corner. The figures rest on
placement estimates of the wires and on the SRAMs' typical Liberty, so they are estimates.

The stock tree builder put the eight macros on their own branch and split every level in
two, with a ``clkbuf_16`` stage of 0.4 to 0.6 ns at the slow corner at each split::

   corner ss_100C_1v60: insertion min 3.485 ns, max 5.409 ns, skew 1.924 ns
   latest pins: u_cap_ref_h.u_sram/clk1, u_table_h1.u_sram/clk0

``flow/cts.tcl`` therefore builds the ``clk_dsp`` tree itself and uses the tree builder for
``clk_reg`` only. Flops and SRAM clock pins are grouped together by location into leaves of
at most 20 sinks within 90 um, which keeps every flop clock pin under 130 ps of slew at
tt_025C_1v80. Above the leaves the fanout is fixed per branch, four trunk buffers stand at
the north pin, each clock gate drives one buffer beside it, and subtrees that end early are
padded with ``clkbuf_4`` stages up to the latest sink.

.. list-table::
   :header-rows: 1

   * - tree
     - ss, ns (skew)
     - tt, ns (skew)
     - ff, ns (skew)
   * - stock tree builder
     - 3.485 to 5.409 (1.924)
     - 2.007 to 3.134 (1.127)
     - 1.387 to 2.166 (0.779)
   * - own tree, final
     - 3.056 to 3.309 (0.253)
     - 1.721 to 1.895 (0.174)
     - 1.166 to 1.297 (0.130)

All sixteen SRAM clock pins arrive at 3.104 to 3.283 ns at ss, among the flops. After the
tree the constraints are read again and timing is repaired, 155 resizes and 13 buffers for
setup and 32 delay buffers for hold, all on scan data pins. Checked one corner and one mode
at a time:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, ns
     - hold WNS, ns
   * - func, ss_100C_1v60
     - +0.030
     - +0.361
   * - func, ff_n40C_1v95
     - +1.475
     - +0.047
   * - shift, ss_100C_1v60
     - +6.194
     - +0.361
   * - shift, ff_n40C_1v95
     - +8.800
     - +0.047

The stage takes about 7 minutes on 4 threads. The insertion margin at ss is 0.19 ns, set by
the gated engine branch. Not yet checked: the tree on extracted parasitics, sign-off's
clock and port-skew checks, and clock power. Shift hold in the flow is repaired with the
functional reset exceptions still read, so the reset ports get no shift hold repair there.
