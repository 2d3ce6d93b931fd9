Integration guide
=================

``xpic_tx`` is the transmit datapath of a dual-polarization microwave backhaul modem. It
sits between the modulator and the DAC interface, with the observation receiver as its
third neighbour, and is delivered as a hard block in sky130hd. Its die is 2103.58 x
1414.40 um, fixed at RTL freeze, and holds eight SRAM macros of the kit and 44,190
standard cells after synthesis (run 23). The block has its own clock tree, scan chains
and power grid. Its signals use met1 to met4, and its met5 straps belong to the chip
grid. What the ports and registers do is given in the interface specification, and the
design plan derives the floorplan, clocking and budgets.

The block is not signed off yet. Every open item stands in ``signoff/pending`` with its
figure and the run that measured it. The views and figures below are those of release 1.3
(run 24): run 23's layout of the RTL as mended at commit 692f84f, with its clock trees,
chain 7's end and hold mended after routing. You can use the views for
floorplanning, timing budgets and grid planning now. Take the GDS for tape-out only from a
revision that passes sign-off.

Pins
----

The pins follow the data flow. The modulator enters on the west edge, the DAC interface
leaves on the east edge, the observation receiver enters on the south edge, and the
register port, both clocks, both resets and the test ports are on the north edge. Place
the block so that each neighbour faces its edge.

Each group is centred on the mouth of the channel that leads to the logic it serves.
Pins are 0.3 um wide, reach 2 um into the die and stand two routing tracks apart. The
groups are placed in the order of ``flow/pin_order.tcl``, west to east on the north and
south edges and south to north on the west and east edges, and a bus from its highest
bit down, so ``mod_h[23]`` lies south of ``mod_h[0]``. The spans below are the pin
centres of run 23's pin stage.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span along the edge, um
   * - west
     - met3
     - ``mod_valid``, ``mod_h[23:0]``
     - 921.74 to 954.38
   * - west
     - met3
     - ``mod_v[23:0]``
     - 459.34 to 490.62
   * - east
     - met3
     - ``dac_h[23:0]``
     - 922.42 to 953.70
   * - east
     - met3
     - ``dac_v[23:0]``
     - 459.34 to 490.62
   * - south
     - met2
     - ``obs_valid``, ``obs_h[23:0]``, ``obs_v[23:0]``
     - 1279.49 to 1323.65
   * - north
     - met2
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``rst_dsp_n``, ``clk_dsp``, ``scan_out[7:0]``
     - 756.01 to 848.01

The view ``xpic_tx_pins.csv`` lists every pin with its direction, edge, layer and centre,
read from the routed database.

The abstract obstructs met5 over the whole die and the lower layers wherever the block
has shapes, so plan no chip routing across the block. Join the supply by continuing the
chip's met5 straps onto the block's supply pins at the die edge (see Power). The abstract
carries no antenna data. A long chip net into one of the block's inputs can therefore
break the antenna rule in the GDS while the chip's antenna check passes. To avoid this,
give every input pin a gate area in a run-time copy of the abstract, as the block's flow
does for the SRAM pins (0.06 um²), and let the chip's antenna repair protect those nets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - source
   * - ``clk_dsp``
     - 80 MHz (12.5 ns)
     - 20 MHz (50 ns)
     - the DAC clock
   * - ``clk_reg``
     - 25 MHz (40 ns), asynchronous to ``clk_dsp``
     - 20 MHz (50 ns)
     - the register bus clock

Drive each clock pin from a ``sky130_fd_sc_hd__clkbuf_8`` or stronger. Inside the block,
``clk_dsp`` must reach every flop and macro clock pin within 3.5 ns, with at most 0.6 ns
of skew, at every corner. The ``clock_tree`` row of ``signoff/pending`` gives the last
measured figures while this is unmet. Each timing model gives the block's own insertion
delay at its corner as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
each clock pin.

Every port budget counts from the mean arrival of its clock at the block's registers, not
from the clock pin. You must therefore clock the modulator and the DAC interface through
a tree balanced to the same insertion delay as the block's registers. The observation
receiver and the register bus are budgeted in the same way. The hand-off constraints name
a register whose clock arrives at the mean as the ``-reference_pin`` of each port delay.

The two clocks need no timing relation at the chip level. Every crossing between them
inside the block passes a synchronizer and is bounded at 10 ns by ``set_max_delay
-ignore_clock_latency``, with its reason in ``constraints/xpic_tx_common.sdc``.

Resets
------

``rst_dsp_n`` and ``rst_reg_n`` are asynchronous and active low. Each passes a two-flop
synchronizer on its own clock, so the clock must run while its reset is low, and a reset
must last at least three cycles of its clock. Each domain can be reset alone, and the
interface specification gives what every port does meanwhile. The constraints bound each
reset pin at 10 ns up to its synchronizer and leave its hold to the second stage, so the
chip's reset tree needs no balancing against the clocks.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in operation. For scan shift, set both to 1 and run
both clock pins at 20 MHz. Chains 0 to 6 shift on ``clk_dsp`` and chain 7 on ``clk_reg``,
so no chain crosses a clock. With ``scan_mode`` at 1 the reset synchronizers are bypassed
and the reset pins act directly.

Port timing budgets
-------------------

The functional budgets are those of ``constraints/xpic_tx_func.sdc``, counted from the
mean clock arrival. Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns on both
clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, ns
     - output delay, ns
   * - ``mod_valid``, ``mod_h``, ``mod_v``
     - ``clk_dsp``
     - 5.0 max, 0.5 min
     -
   * - ``obs_valid``, ``obs_h``, ``obs_v``
     - ``clk_dsp``
     - 6.5 max, 0.5 min
     -
   * - ``dac_h``, ``dac_v``
     - ``clk_dsp``
     -
     - 6.0 max, 0.0 min
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 20.0 max, 0.5 min
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 20.0 max, 0.0 min
   * - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - ``clk_dsp``
     - 10.0 max, 0.5 min
     -
   * - ``scan_in[7]``
     - ``clk_reg``
     - 10.0 max, 0.5 min
     -
   * - ``scan_out[6:0]``
     - ``clk_dsp``
     -
     - 10.0 max, 0.0 min
   * - ``scan_out[7]``
     - ``clk_reg``
     -
     - 10.0 max, 0.0 min

In scan shift every input has 10.0 ns max and 0.5 ns min, and every output 10.0 ns max and
0.0 ns min, on the clock of its chain. The constraints assume a ``sky130_fd_sc_hd__buf_2``
driving every data input and a load of 20 fF on every output. Every data port is
registered next to its edge, so the port paths inside the block are a register, its
buffers and the wire to the pin.

The timing models of run 24 (release 1.3, base revision) give the figures below, as
``scripts/handoff_figures.py`` reads them from the views. They were written from the routed
database after the clock and hold mends, with no timing repair after routing, so the setup
slack that the repair on global routes left is in them. Every arc counts from the block's clock pin and so includes the block's own
insertion delay. A setup or hold figure is the largest value over every pin of the group and
every entry of its tables. Clock to output is read at the first clock slew of each table and
at a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - figure, ns
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_dsp`` insertion, min to max
     - 2.743 to 3.413
     - 1.531 to 1.875
     - 1.014 to 1.210
   * - ``clk_reg`` insertion, min to max
     - 0.894 to 1.352
     - 0.496 to 0.756
     - 0.330 to 0.498
   * - modulator inputs, worst setup and hold
     - -1.052, 1.958
     - -0.543, 1.106
     - -0.344, 0.748
   * - observation inputs, worst setup and hold
     - -2.233, 2.912
     - -1.297, 1.622
     - -0.860, 1.050
   * - register port inputs, worst setup and hold
     - 0.431, 0.787
     - 0.159, 0.466
     - 0.071, 0.314
   * - DAC outputs, clock to output
     - 4.080 to 4.649
     - 2.209 to 2.503
     - 1.434 to 1.602
   * - register port outputs, clock to output
     - 3.108 to 4.479
     - 1.617 to 2.307
     - 1.038 to 1.425

The ECO revision's models of run 24 differ from these by at most 0.017 ns (register port outputs,
clock to output at ss_100C_1v60).

At ss_100C_1v60 the ``clk_dsp`` insertion in the model reaches 3.413 ns. The block's own
clock tree check, on the sign-off parasitics of the same run, gives 3.104 to 3.667 ns at the
registers and macros, over the 3.5 ns limit at the latest sinks of the ``u_lms`` branch, with
0.563 ns of skew against the 0.6 ns allowed. The ``clk_reg`` insertion spreads from 0.894 to
1.352 ns at ss, on the tree that the stage after routing builds again over clusters of the
bridge's flops.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V nominal, which also feeds the
SRAMs (their ``vccd1`` and ``vssd1``). Both are met5 pins of the abstract. The grid inside
the block (``flow/pdn.tcl``) has met1 rails under every row, vertical met4 straps 1.6 um
wide every 80.96 um for each net, horizontal met5 straps 1.6 um wide every 27.2 um for
each net, and a met4 and met5 ring in the die margin. The met5 straps run from the west
edge to the east edge of the die. In run 11 there are 50 ``VDD`` straps, centred from
y = 40.8 um to 1373.6 um, and 51 ``VSS`` straps, centred from y = 27.2 um to 1387.2 um,
each 27.2 um from the next strap of its net.

Connect every met5 strap at both its west and its east end, where the chip grid continues
at the same height and width. The block's drop analysis feeds the straps at exactly those
202 points, listed in ``signoff/xpic_tx.sources.toml`` (written by ``make sources`` from
the power grid). A strap that is joined at one end only drops more than the figures below.

The requirements allow a static drop of 3% per rail (54 mV at 1.8 V) for the block and the
chip grid together, because their drops add. The block takes 1% (18 mV) of it, measured
from the strap ends with ideal supplies there, and leaves 2% (36 mV) to the chip grid from
the supply to every strap end. Run 10 measured 0.31% (5.5 mV) at 113.0 mW on the
testbench workload, with the met4 straps of each supply 40.48 um apart, and run 24
(release 1.3) 0.33% (5.9 mV) on ``VDD`` and 0.30% on ``VSS`` at 96.9 mW with the present
pitch of 80.96 um, near the design plan's estimate of about 0.3% (section "Power grid"). The
share leaves about three times that for the SRAMs' real power and the finished route. The
block's own sign-off bar is still the whole 3%, so no check holds it to the share, and you
must compare the drop figure of every sign-off run with the 1%. The figure is an
estimate, because the SRAMs' power is the assumed 3 mW each.

SRAM timing models
------------------

The kit ships only a typical Liberty (``TT_1p8V_25C``) for the SRAM macros. The flow
makes a run-time copy of it without the 40 ps slew limit on the address and mask pins,
which no kit cell meets, and loads that typical view at every corner, the slow and fast
ones included. The timing models of the hand-off are written in the same way. The
constraints derate the macros by 10% early and late, against the 5% of the other cells.

For integration this means the following:

- The port arcs of the timing models rest on the macros only through the load of their
  clock pins on the tree, because every port is registered next to its edge.
- The block's internal slack, above all on the table read path that ends half a period
  after the falling edge, and the insertion delay and skew at the macro clock pins are
  estimates at the slow and fast corners.
- The block's power, and so its drop, is an estimate, with 3 mW assumed for each macro.

Views
-----

``make handoff`` writes the views of the revision in ``FLOW_BUILD`` under
``FLOW_BUILD/handoff/``. It reads the routed database (``final.odb``) and the GDS
(``xpic_tx.gds``) of that folder and rebuilds neither, so run ``make finish`` first. It
ends with ``scripts/check_handoff.tcl``, which fails unless every view is present and
agrees with the database and with the others: the pins of the abstract, both netlists,
every timing model, the parasitics and the pin order against the database's ports, the
sizes against the die, and the corners against each other. ``make check-handoff`` runs
the check alone, and ``make check-handoff-bad`` shows it failing on views with a missing
abstract pin, a missing netlist port, a fast model with the slow delays and no shift
constraints (``tests/cases/handoff_bad.sh``).

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``xpic_tx.odb``
     - routed database
     - copy of ``final.odb``
   * - ``xpic_tx.gds``
     - layout, with the cell and SRAM layouts merged
     - copy of the flow's stream
   * - ``xpic_tx.v``
     - netlist without supply pins and without taps, decaps and fill
     - ``write_verilog``
   * - ``xpic_tx_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``xpic_tx.lef``
     - abstract
     - ``write_abstract_lef``
   * - ``xpic_tx_<corner>.lib``
     - timing model of the functional mode, one file for each corner
     - ``write_timing_model``
   * - ``xpic_tx_<corner>.spef``
     - parasitics, one file for each corner
     - ``extract_parasitics``
   * - ``xpic_tx_func.sdc``, ``xpic_tx_shift.sdc``
     - constraints of each mode, resolved against the built tree
     - ``write_sdc``
   * - ``xpic_tx_pins.csv``
     - pin order with edge, layer and centre
     - ``flow/handoff.tcl``

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Each corner's parasitics are
extracted by OpenRCX with the kit's rules for that corner (max, nominal and min) and the
kit's typical via resistances.

Each timing model is written in an OpenROAD session of its own, with only its corner and
its parasitics loaded. With several corners in one session, the fast model would get the
slow corner's clock to output and hide hold misses at the chip level. The models are
written from a copy of the constraints without ``set_driving_cell``, because
``write_timing_model`` would add the driving cell's delay to every arc, and the chip
brings its own drivers. Their area is the die area, and ``VDD`` and ``VSS`` are their
power pins. They cover the functional mode, in which ``scan_en`` and ``scan_mode`` are held
at 0, so the scan inputs have no arcs.

The hand-off constraints are the committed ones as OpenSTA reads them on the routed
database with all three corners and their parasitics loaded. They keep the driving cells
and loads of the committed constraints, name the reference registers explicitly and
source no file, so you can read them without the project. The reasons for the exceptions
are in the committed constraints under ``constraints/``.

Revisions
---------

Two revisions are delivered, because the rounding change awaits the radio customer's PA
qualification. The base revision truncates the table index. The ECO revision rounds it to
nearest and clamps it at entry 255, in both polarizations' datapath addressing and in the
adaptation engine's write address. The interface specification defines both indices bit
for bit. At the ports, the ECO revision reads and updates the next table entry wherever
the squared magnitude lies in the upper half of an index step below entry 255, and the
same entry elsewhere.

The ECO is a script on the routed database of the base revision. It keeps the macros,
pins, power grid and clock tree, and may add at most 200 cells and move at most 500. The
abstract's size, pins and supply pins, the pin order and the power hook-up are therefore
the same for both revisions, and one chip floorplan serves both. The netlists, GDS,
parasitics and timing models differ, so take each from its own revision's views. The
ECO revision's views are built by the same target from its own build folder, which must
hold ``final.odb`` and ``xpic_tx.gds`` like the base revision's::

   make handoff FLOW_BUILD=build/xpic_tx_eco

.. list-table::
   :header-rows: 1

   * - ECO figure
     - limit
     - result
   * - cells added
     - 200
     - 148: 146 of the rounding logic and 2 antenna diodes beside the gates of rerouted nets
       (run 24)
   * - cells moved
     - 500
     - 9, and 13 of the base revision's cells resized (run 24)
   * - nets routed again
     -
     - 491 by the ECO stage and 142 by its timing repair, each in one router call that
       ended with no marker (run 24)
   * - setup slack at ss_100C_1v60
     - 0 ns
     - -2.420 ns, as in the base revision; the paths through the new cells end at -0.139 ns
       in the ECO stages' own timing (run 24)
   * - hold slack
     - 0 ns
     - +0.228 ns at ss, +0.081 ns at tt and +0.049 ns at ff, against +0.230, +0.083 and
       +0.048 ns in the base revision (run 24)
   * - static IR drop
     - 3%
     - 0.33% on VDD and 0.30% on VSS, as in the base revision (run 24)

Its hand-off views of run 24 passed the same check as the base revision's.

Neither revision is signed off. The ECO revision keeps every open item of the base
revision, and ``signoff/pending`` lists its figures under its own name.
