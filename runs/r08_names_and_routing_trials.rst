Run 08: register names and routing trials
=========================================

Run 07 left two questions: why the sign-off ``rtl`` check could not match some registers,
and whether the detailed router's 86,098 markers after its first pass come from the global
route's settings or from the density of the centre. This run answers the first with a
synthesis change and measures the second with trials on the run 07 and run 09
placements. Each trial ran the committed stage scripts from a copy with one setting
changed, in its own build folder.

Register names
--------------

The ``rtl`` check failed on names that synthesis had changed, not on logic. Yosys's memory
pass widened the small arrays of ``u_lms`` to fewer, wider words, so the netlist's
``u_lms.match[1][0]`` was the RTL's ``match[2][0]``::

   Widening base width of memory u_lms.match ... by factor 2

It also merged the ``conj_q`` register of both ``u_cmac_b`` instances, whose input is a
constant, and tied it off, because the register has no reset and its start value was
removed. Every ``sum_re`` and ``sum_im`` register behind it was then unmatched. A decode
register of ``u_regs`` was moved into a ROM read port and left four unnamed flops.

``flow/synth.tcl`` now spells out the steps of ``synth`` with ``-keepdc`` on every
optimization and ``memory -nomap -nowiden -nordff``. On a floorplan database of the new
netlist the check matched every register, and 929 multiplier and squarer products rest on
its random runs. ``equiv`` still passes.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area, um²
     - flops
     - rtl check
   * - run 07
     - 44,103
     - 399,384
     - 5,068
     - 2 differ, 136 unmatched
   * - names kept (run 09 on)
     - 44,195
     - 402,204
     - 5,186
     - every register matched

The 118 extra flops are copies that had been merged, mostly the pin registers of each
macro. A looser ABC delay target saves little: 9.5, 11 and 14 ns gave 400,188, 398,795
and 398,656 um² with the same cell count, so the 8 ns target stays.

Side channels
-------------

With the side channels and edge gaps blocked, the placer has 679,553 um² of rows for
450,703 um² of cells and raises its density target to 67%::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6700.

After repair and the clock tree, the centre holds 64 to 74% of its rows in cells, and
run 07 left 86,098 markers there after the first pass of detailed routing. Opening the side
channels gives 771,761 um² and a centre at 55 to 61%, but the wirelength after detailed
placement grows from 2.24 to 2.46 m and global routing fails far worse. The routes leave
the dead-end channels over the SRAMs, where there are no tracks. Run 05 found the same
with the older netlist, so the side channels stay blocked.

.. list-table::
   :header-rows: 1

   * - placement (run 07 netlist)
     - met1 to met4 adjustments
     - overflow after 30 iterations
     - wirelength, m
   * - side channels blocked (run 07)
     - 0.2, 0.1, 0, 0
     - 721
     - 4.01
   * - side channels open
     - 0.2, 0.1, 0, 0
     - 31,647
     - 5.03
   * - side channels open
     - 0.45, 0.35, 0.1, 0
     - 51,686
     - 5.20
   * - side channels blocked
     - 0.45, 0.35, 0.1, 0
     - 15,435
     - 4.57

Routability-driven placement with the side channels open spread the centre unevenly (43 to
85% per 100 um bin) and was not routed. With them blocked, on the run 09 netlist, it left
1,366 overflowing gcells against 3,523 for the wirelength-driven placement at 0.2 and 0.1,
and a setup slack of -0.115 ns after the tree against -0.377 ns, but the centre again ranged
from 49 to 85% per bin. It was not taken to detailed routing.

Global route settings and the detailed router
---------------------------------------------

The last row above holds back more of met1 and met2, where the cell pins are. The global
route then overflows, mostly along the inner edges of the ring and over the SRAMs, but the
first pass of the detailed router on it ends with fewer markers than on the route that
looked clean:

.. list-table::
   :header-rows: 1

   * - global route (run 07 placement)
     - overflow
     - markers after the first pass
     - time, threads
   * - 0.2, 0.1, 0, 0 (run 07)
     - 721
     - 86,098
     - 26 min, 8
   * - 0.45, 0.35, 0.1, 0
     - 15,435
     - 71,002
     - 33 min, 7

Both leave the markers spread over the whole centre and the vertical channels, 300 to 650
per 100 um square, and mostly on met1 (spacing and shorts). The second pass widens the gap:
46,910 markers on the route with more held back, against 66,815 (run 07) and 67,420 (run
09) on the other, and the third leaves 42,300. That trial was stopped there, at six
threads beside other runs and about 40 minutes a pass, so whether later passes reach a
clean route at this density was not seen.
