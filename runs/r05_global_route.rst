Run 05: global routing congestion
=================================

Global routing of the run 03 placed database on met1 to met4 did not converge. With the
flow's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4) it stopped with
congestion after 100 iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total           721232        535219           74.21%            25 / 15 / 77917

The SRAM LEFs obstruct met3 and met4 over about 97% of each macro, so no net can cross a
macro, and every connection between the central region, the channels and the outer edges
must pass through the eight channels and the 20 um gaps along the die edges. The overflow
map put the overflow in three places:

- the 20 um gaps on the north and south edges, beside the middle tables. ``table_h1``
  (MX) and ``table_v0`` (R0) face their read ports to the centre, as the plan asks, so their
  read-write ports (64 data pins, the mask and the address) face the die edge, and those
  nets must run along a gap that holds about 29 met3 tracks;
- the same gaps beside the corner captures, whose north or south edges carry the 32 read
  data pins of the engine's port;
- the vertical channels beside the middle tables, where the same nets turn towards the
  centre.

Further trials, each judged at global routing only. All but the first ran on trial
placements with changed channel settings, which are not in the committed flow:

.. list-table::
   :header-rows: 1

   * - trial
     - met1 to met4 adjustments
     - total overflow
   * - flow settings, run 03 placement
     - 0.45, 0.35, 0.1, 0.1
     - 77,917
   * - no adjustment
     - 0, 0, 0, 0
     - 43,364
   * - reduced adjustment
     - 0.3, 0.2, 0, 0
     - 21,200
   * - lower layers reserved
     - 0.45, 0.35, 0, 0
     - 13,563

The remaining overflow of the last trial lies around the two middle tables and in the
vertical channels beside them. Detailed routing was not started, because global routing
still overflows, so the design has no routed database, no GDS and no whole sign-off run in
this revision.

The next fix is in the floorplan: move ``table_h1`` and ``table_v0`` towards the centre, so
that the gap between each and the die edge grows from 20 um to about 60 um and carries its
read-write nets. The side columns are not affected, and the centre loses about 80 um of
height, which the channels beside the middle tables can take back.
