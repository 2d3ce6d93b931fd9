Run 04: clock tree trials
=========================

The clock tree was built on copies of the run 03 placed database and measured with
``scripts/check_clock_tree.tcl``, which times ``clk_dsp`` from its pin to every flop clock
pin and to the sixteen SRAM clock pins at each corner. The figures rest on placement
estimates of the wires and on the SRAMs' typical Liberty, so they are estimates. No timing
repair followed any of these trees.

The stock tree builder put the eight macros on their own branch, which reached their clock
pins about 1.9 ns after the flops at the slow corner::

   corner ss_100C_1v60: insertion min 3.485 ns, max 5.409 ns, skew 1.924 ns
   latest pins: u_cap_ref_h.u_sram/clk1, u_table_h1.u_sram/clk0

``flow/cts.tcl`` therefore builds its own top levels. It splits the sinks, flops and macro
clock pins together, into groups by location, drives each group from a ``clkbuf_16``
placed at its centroid and kept clear of the macros, and lets the tree builder finish only
the leaf nets. The macro pins then sit on the same levels as the flops around them.

.. list-table::
   :header-rows: 1

   * - tree
     - ss min, ns
     - ss max, ns
     - ss skew, ns
     - tt skew, ns
     - ff skew, ns
   * - stock tree builder
     - 3.485
     - 5.409
     - 1.924
     - 1.127
     - 0.779
   * - own top levels, first trial
     - 3.155
     - 3.973
     - 0.818
     - 0.444
     - 0.303
   * - own top levels, best trial
     - 3.337
     - 3.926
     - 0.589
     - 0.325
     - 0.229

The best trial meets the skew at every corner and the insertion delay at the typical and
fast corners, but misses the 3.5 ns insertion limit at ss_100C_1v60 by 0.43 ns. At the
slow corner a ``clkbuf_16`` stage with its wire takes about 0.6 ns, and the tree has six
or seven stages from the north pin to the farthest leaves. The next trial reduces the
depth: a met4 trunk from the pin to the centre of the core, fewer and larger leaf clusters,
and the first split at the centre rather than at the pin. Timing repair after the tree has
not been run, so setup and hold with propagated clocks are not known yet.

The trials ran from scratch copies of the script. ``flow/cts.tcl`` as committed is the
version of the series at the time of the last trial above and has not been run through
``make cts`` on its own, so the figures of the table are not yet a flow result.
