Run 09: whole sign-off pass
===========================

Run 09 takes the netlist that keeps every register's name (run 08) through the committed
flow at eight threads and runs the whole sign-off on it with ``make signoff``. Synthesis,
placement and the clock tree were built by ``make cts FLOW_BUILD=build/run13`` at commit
9a6081e. Global routing, detailed routing, the final stage, the sign-off command and the
own checks followed with ``SIGNOFF_RECORD=1 make signoff FLOW_BUILD=build/run13
FLOW_THREADS=8`` at commit 4d15ce5, whose flow scripts and settings are the same, so each
stage's inputs hashed the same. The pass from global routing to the end of the own checks
took about 100 minutes, and the sign-off command 27 of them.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 44,187 cells, 402,204 um², 5,186 flops
   * - detailed placement
     - 1,369 buffers for slew and capacitance, 168 for setup, 1,082 cells upsized; HPWL
       2.27 m
   * - clock tree, placement estimates
     - ss_100C_1v60 2.672 to 2.938 ns, skew 0.266 ns; tt skew 0.147 ns; ff skew 0.114 ns
   * - repair after the tree
     - setup -0.377 ns (total -1.3 ns), hold +0.051 ns, in both modes
   * - global routing, 30 iterations
     - 3,523 overflowing gcells (813 met1, 2,048 met2, 322 met3, 340 met4), 4.21 m;
       setup -29.2 ns on its estimates
   * - detailed routing, two passes
     - 89,952 markers after the first pass, 67,420 after the second; 3.22 m of wire,
       434,674 vias, 821 antenna nets

The worst path after the tree runs through a string of fourteen ``buf_1`` cells
(``rebuffer2059`` to ``rebuffer2073``) that setup repair added in the tree stage, about
2.7 ns of the path. It was read, not removed.

Sign-off
--------

``signoff run signoff/xpic_tx.toml -D build=build/run13`` ended ``SIGNOFF OPEN``: 21
checks pass, and every miss is listed in ``signoff/pending``. ``lock`` had no locked
copy beside that checkout and was not applicable there. Run separately from the
project's own checkout, it passes.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - design, bench, coverage, mutants, goals, size
     - pass
     - lines 100%, branches 99.7%, mutants 30 of 30 and 19 of 20, latency 10 cycles
   * - structure, crossings, equiv, gatesim
     - pass
     - 20 of 20 gate-level runs on the synthesized and the final netlist
   * - rtl
     - pass
     - 4,248 of 5,177 registers proved, the rest (multiplier products) with no
       difference in 64 random runs of 20,000 cycles
   * - placement, macros, grid, power, ir
     - pass
     - 484,580 um² of cells, 112.5 mW (54.3 mW in the SRAMs), drop 0.31% (5.5 mV)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - routing
     - open
     - 18,005 markers of the router's checker, 6,092 of them met1 spacing and 6,051
       met1 shorts
   * - antenna
     - open
     - 821 nets
   * - drc
     - open
     - 11,934 markers of the kit's deck, 7,511 of them m1.2
   * - lvs
     - open
     - 1,123 shorts, and 6,240 places where a routed wire lies over an SRAM
   * - slack
     - open
     - setup -35.98 ns at ss_100C_1v60 (1,061 endpoints), -13.21 ns at tt, -1.86 ns at
       ff; hold -0.236 ns; shift mode meets setup by 0.95 ns
   * - electrical
     - open
     - 5,971 slew and 1,222 capacitance misses at ss_100C_1v60, worst 36.2 ns and
       1,027 fF
   * - clocks
     - open
     - port register skew 0.528 ns against 0.5 at ss_100C_1v60
   * - rebuilt, frozen, levels, faults
     - not applicable
     - nothing of the kind is listed
   * - record
     - written
     - 18 figures to ``runs/signoff.csv``

The worst setup path ends at ``u_predistort_v.u_index.square_q_q[16]`` through a net of
1,027 fF. Loads of that size most likely come from wires that the unfinished route sends
round the congestion or over the SRAMs, which was inferred from the figures and not
traced net by net. The flow has no repair after routing yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - clk_dsp tree on the extracted parasitics
     - open
     - ss 3.213 to 4.196 ns, skew 0.982 ns; tt skew 0.556 ns; ff skew 0.325 ns
   * - floorplan
     - open
     - channel ``u_cap_ref_h/u_table_h1`` at 60.4% against 60%; every other item passes
   * - scan shift through the eight chains
     - pass
     - 7 chains of 722 or 723 flops on ``clk_dsp``, 131 on ``clk_reg``
   * - four-state reset
     - pass
     -

Against run 07, the register names now match the RTL and the route is no better, as run
08 predicted: the centre is as dense as before, and two passes of detailed routing leave
about the same count.
