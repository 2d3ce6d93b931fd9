Integration notes
=================

``xpic_tx`` is delivered as a hard block with its own clock tree, power grid up to met4 and
met5 straps, and a scan architecture of eight chains. This page tells you what the chip
must provide around it. The behaviour at the ports is in the interface specification.

Views
-----

``make views`` writes the hand-off views of the current revision under
``build/xpic_tx/views/``, and ``make -C eco views`` those of the ECO revision.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``xpic_tx.gds``
   * - abstract
     - ``xpic_tx.lef``
   * - timing, one file per corner
     - ``xpic_tx_ss_100C_1v60.lib``, ``xpic_tx_tt_025C_1v80.lib``,
       ``xpic_tx_ff_n40C_1v95.lib``
   * - netlist, with scan
     - ``xpic_tx.v``
   * - parasitics, one file per corner
     - ``xpic_tx_<corner>.spef``
   * - constraints, one file per mode
     - ``xpic_tx_func.sdc``, ``xpic_tx_shift.sdc``
   * - pin order
     - ``flow/pin_order.tcl`` in the repository

The timing views are written in one session per corner, because a session with several
corners loaded gives the fast view the slow clock-to-output and hides hold at the top.

Placement in the chip
---------------------

The pins follow the data flow: the modulator on the west edge, the DAC interface on the
east edge, the observation receiver on the south edge, and the register port, clocks,
resets and test ports on the north edge. Place the block so that each neighbour faces its
edge. Signal pins are on met2 and met3, and no signal uses met5. The met5 straps of the
block belong to the chip grid: connect them at their west and east ends, where the block's
drop analysis feeds them.

Clocks
------

``clk_dsp`` comes from the DAC clock, and the modulator and DAC interface must be balanced
to the same insertion delay as the block's registers, because the port budgets count from
the mean clock arrival. Drive each clock pin from a buffer no weaker than ``clkbuf_8``.
``clk_reg`` is asynchronous to ``clk_dsp``. The two crossings inside the block are
synchronized, so no timing relation between the clocks is needed at the top.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block on both edges. Each
clock must run while its reset is low, and a reset must last at least three cycles of its
clock. Each domain can be reset alone.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in operation. For scan shift, set both to 1 and run
both clock pins at 20 MHz. Chains 0 to 6 shift on ``clk_dsp`` and chain 7 on ``clk_reg``.
With ``scan_mode`` at 1 the reset synchronizers are bypassed, so the reset pins act
directly.

Power
-----

The block has one supply pair, connected through the met5 straps. The static drop inside
the block is held to 3% of the supply with the straps fed only at their west and east
ends. The chip grid's own drop adds to it, so the chip's share of its budget must leave
room for the block's.
