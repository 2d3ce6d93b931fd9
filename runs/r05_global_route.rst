Run 05: global routing congestion
=================================

Global routing of the run 03 placed database on met1 to met4 does not converge. With the
flow's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4) a run of 100 congestion
iterations took about 45 s an iteration and was stopped at iteration 12, still listing
32,616 overflowing gcells at iteration 10. The trials below were each given 10
iterations and are compared on the total overflow after layer assignment.

The SRAM LEFs obstruct met3 and met4 over about 97% of each macro, so no net can cross a
macro. The main cause is the logic that the placer puts in the four side channels, between
the side tables and the corner captures. Each channel is a dead end 480 um deep and 73 to
79 um tall with 2,200 to 2,800 cells, and every net of those cells must leave through its
open end, which offers about 190 horizontal tracks:

.. list-table::
   :header-rows: 1

   * - side channel
     - nets crossing its open end
   * - west, lower
     - 574
   * - west, upper
     - 418
   * - east, lower
     - 531
   * - east, upper
     - 424

The router pushes the surplus across the side tables and captures, which is the
horizontal overflow over the macros in the overflow map. Once those channels are kept
empty, the vertical channels beside the middle tables become the limit, with 350 to 600
nets against about 290 tracks. Pin access at the macro edges holds 1 to 2% of the
overflow, the gap above ``table_h1`` under 1%, and the met4 straps cost about 5% of the
vertical capacity.

.. list-table::
   :header-rows: 1

   * - placement and netlist
     - met1 to met4 adjustments
     - total overflow
   * - run 03
     - 0.45, 0.35, 0.1, 0.1
     - 61,842
   * - run 03
     - 0.45, 0.35, 0, 0
     - 52,916
   * - side channels and edge gaps blocked
     - 0.45, 0.35, 0.1, 0.1
     - 20,490
   * - side channels and edge gaps blocked
     - 0.45, 0.35, 0, 0
     - 13,563
   * - area-mapped netlist, trial only
     - 0.45, 0.35, 0.1, 0.1
     - 21,196
   * - area-mapped netlist with the blockages, trial only
     - 0.45, 0.35, 0, 0
     - 4,621

With no adjustment the overflow grows to 86,277, because the router then fills met1 and
met2 while met3 and met4 stay 35 to 47% used. Routability-driven placement did no better
and stopped global routing with GRT-0229. Blocking the side channels breaks the plan's
density budget: the central region reaches 65.6% against 55%, so that placement is not in
the committed flow. The area-mapped netlist (44,253 cells from a mapping for area) missed
setup by 4.1 ns after placement repair and only shows that the wiring demand of the
netlist is the root.

Behind both is the netlist: 75,486 cells, 91,200 after placement repair, and 74% of all
track capacity in use after the first pass. Detailed routing was not started, so the
design has no routed database, GDS or whole sign-off run in this revision. A route needs
either a netlist with much less wiring at the same timing (fewer, larger cells than the
delay-oriented mapping gives) or a floorplan whose density budget lets the centre take
the logic of the side channels. Both change the plan's budgets and go to a review of the
plan first.
