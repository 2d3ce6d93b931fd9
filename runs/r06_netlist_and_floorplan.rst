Run 06: smaller netlist and routing channels
============================================

Run 05 showed that the netlist from the delay-only mapping (75,483 cells, 91,200 after
repair) could not route in the channels that the macro ring leaves. This run changes the
mapping first and then the floorplan, and judges each step at global routing.

Mapping
-------

The delay-only ABC script (``dch; map -B 0.9`` with no area recovery) builds every path at
its fastest. ABC's default script with a delay target rewrites the prefix adders of the
multiply-accumulates back into ripple carries (``maj3`` chains in ``u_lms``) and missed
the target by 5 ns. Mapping from choices with ``&nf`` and a delay target keeps the adder
structure and recovers area everywhere else. Each row is one synthesis of the same RTL;
delay is ABC's own estimate at ss_100C_1v60 without wires::

   ABC: Start-point = pi3787 (\u_lms.g_pol[0].u_cmac_b.sum_shift [0]).
   ABC: ... Gates = 39030 ... Area = 289010.94 ... Delay = 8828.23 ps

.. list-table::
   :header-rows: 1

   * - script
     - cells
     - area, um²
     - ABC delay, ns
   * - ``dch; map -B 0.9`` (run 03)
     - 75,483
     - 453,000
     - shortest
   * - default script, ``-D 9000``, adder trees
     - 44,981
     - 378,330
     - 14.1
   * - ``dch; map -D 9000``, adder trees
     - 58,857
     - 391,185
     - 9.0
   * - ``&dch; &nf -D 9000``, adder trees
     - 44,111
     - 398,330
     - 9.0
   * - ``&dch; &nf -D 8000``, adder trees (adopted)
     - 44,111
     - 399,384
     - 8.8

The adopted netlist places at 46,016 cells after repair, with a placed WNS of -0.272 ns at
ss_100C_1v60 and ideal clocks (run 03 had -0.329 ns).

Floorplan
---------

With the same netlist, the trials below were each given 10 iterations of global routing
on the placed database and are compared on the total overflow. The overflow maps show
where it lies.

.. list-table::
   :header-rows: 1

   * - placement
     - met1 to met4 adjustments
     - overflow
   * - plan of run 03, channels open
     - 0.45, 0.35, 0, 0
     - 36,888
   * - side channels and edge gaps blocked
     - 0.45, 0.35, 0, 0
     - 9,914
   * - and middle tables turned, read-write port to the centre
     - 0.45, 0.35, 0, 0
     - 6,221
   * - the same
     - 0.3, 0.2, 0, 0
     - 2,321
   * - the same, routability-driven placement
     - 0.3, 0.2, 0, 0
     - 2,694
   * - wirelength-driven, modulator and DAC pins split over both side channels
     - 0.3, 0.2, 0, 0
     - 1,311

With the side channels open the overflow spreads over every channel. Blocked, the rest
sits in the vertical channels beside the middle tables, near their mouths: logic placed
deep in a vertical channel has to leave through the mouth too. Turning ``table_h1`` and
``table_v0`` takes their 68 read-write data pins out of the north and south edge gaps, and
with less met1 and met2 held back the overflow falls to about 2,300. Given more iterations
it did not settle: 1,681 after 20 and 2,604 after 35 (0.3 and 0.2), and 6,571 after 15 at
0.45 and 0.35. Routability-driven placement inflated the cells by 34% and routed no
better. The modulator and the DAC interface entered their edge through one side channel
each, which then carried the pins beside the data pins of two macros. With one
polarization in each side channel of the edge the overflow fell to 1,311, all of it in
the mouths of three vertical channels. That placement has a WNS of -0.255 ns and a TNS of
-7.6 ns at ss_100C_1v60 with ideal clocks, and hold slack of +0.480 ns.

The centre holds 66% of its rows in cells with the side channels blocked, above the 55%
that the plan allowed. The plan now budgets 70% there and keeps the side channels and the
edge gaps for routing.
