Design plan
===========

``xpic_tx`` is the transmit datapath of a dual-polarization microwave backhaul modem. It
sits between the modulator and the DAC interface, precancels the cross-polarization
leakage of the outdoor unit with a 2x2 complex filter, predistorts each polarization for
its power amplifier with two gain tables, and adapts both from a joint capture of what it
sent and what the observation receiver saw. It is built flat in sky130hd as one level,
``xpic_tx``, with eight of the kit's OpenRAM macros. What the ports and registers do is
given in the interface specification; this plan gives the structure, the clocking, the
floorplan and the budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``xpic_tx``
     - top
     - ports, wiring, the eight memory wrappers
   * - ``xpic_precancel``
     - ``u_precancel``
     - modulator port registers, cross-tap history and the 2x2 complex filter
   * - ``xpic_predistort``
     - ``u_predistort_h``, ``u_predistort_v``
     - table index, table reads, two complex multiplies, DAC port register
   * - ``xpic_index``
     - two in the datapath, two in the engine
     - squared magnitude and table index (the ECO changes this file only)
   * - ``xpic_capture``
     - ``u_capture``
     - trigger, saved coefficients, reference and feedback capture writes,
       observation port registers
   * - ``xpic_lms``
     - ``u_lms``
     - tap and table passes, tap accumulators, datapath coefficients
   * - ``xpic_cmac``
     - four in the engine
     - pipelined 13 x 13 complex multiply
   * - ``xpic_regs``
     - ``u_regs``
     - register bank, commands, auto sequencer, read-write port arbitration
   * - ``xpic_reg_bridge``
     - ``u_bridge``
     - ``clk_reg`` front end and the request and acknowledge crossings
   * - ``xpic_table_ram``
     - ``u_table_h0``, ``u_table_h1``, ``u_table_v0``, ``u_table_v1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` with pin and data registers
   * - ``xpic_capture_ram``
     - ``u_cap_ref_h``, ``u_cap_ref_v``, ``u_cap_fb_h``, ``u_cap_fb_v``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` on its read-write port alone, with pin and
       data registers
   * - ``xpic_sync``, ``xpic_reset_sync``, ``xpic_clock_gate``
     - several
     - two-flop synchronizers, reset synchronizers, ``sdlclkp`` clock gates

Clocks and resets
-----------------

``clk_dsp`` (80 MHz, from the DAC clock) clocks everything except the register front end,
which runs on ``clk_reg`` (25 MHz, asynchronous). The engine, the capture control, the tap
accumulators and the register bank are clock gated by ``sdlclkp`` cells whose test enable
is ``scan_en``. The real-time datapath is not gated.

Each reset input passes through a two-flop synchronizer with no reset of its own, so the
internal reset both asserts and releases on a clock edge. The synchronized reset then
drives the asynchronous reset pins of the domain's registers. Synchronous assertion keeps
the memories safe. A reset edge that lands between two clock edges would otherwise clear
the address and data registers of a pending write before the strobe, and the macro would
latch a mixture. The enable and write strobe registers at the macro pins also reset
synchronously, so they stay clocked in reset, and the address and data registers there
have no reset at all. In scan mode a multiplexer bypasses each synchronizer.

Two crossings join the domains. A request level goes from ``clk_reg`` to ``clk_dsp``
through a two-flop synchronizer, and the request fields, held in registers without reset,
are sampled once it arrives. An acknowledge level and a "running" flag return through two
more synchronizers, and the read data, held in a ``clk_dsp`` register without reset, is
sampled once the acknowledge arrives. The front end drops its request level while it
sees ``clk_dsp`` in reset and raises it again after release, so an access taken before a
``clk_dsp`` reset is repeated and never hangs. The ``clk_dsp`` side records a fall of the
request level during an access and then completes that access without an acknowledge,
so an access left over from a ``clk_reg`` reset cannot acknowledge a new one.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - modulator port registers at the west edge
   * - 1
     - precanceller products, 8 x 12 bits, one per tap and part
   * - 2
     - tap sum, round and clamp to u
   * - 3
     - squares of u in ``xpic_index``
   * - 4
     - table index into the read-address registers at each table's pins
   * - 5
     - table read port latches the index
   * - 6
     - read data register at each table's pins
   * - 7
     - partial products of the two complex 12 x 12 multiplies
   * - 8
     - complex sums P0 and P1
   * - 9
     - y = P0[n] + P1[n-1], round and clamp, into the DAC port register

A sample driven onto ``mod_h`` in cycle t appears on ``dac_h`` in cycle t + 10. The
specification allows 12, so two wire stages remain for placement, and the index register
could give way to the macro's own address latch if a third were needed.

Memories
--------

Each macro stands behind a wrapper whose pin registers drive the macro pins directly, with
no logic between a register and its pin. The table read data arrives 0.35 to 0.5 ns after
the falling edge, which leaves about 5 ns of the second half period for the wire from
``dout1`` to the data register. The table wrapper forwards a write to the read data
register when the read port reads the written address in the same cycle, because the
macro's read is undefined then.

The captures use the read-write port alone. Their read port is tied off in the wrapper
(``csb1`` high, ``clk1`` and ``addr1`` low, ``dout1`` open), which removes the read-port
pins from the routing and the read address, read data and forwarding registers (108 per
capture in the RTL and 84 in the netlist, where the unused byte 3 was already gone).
Capture writes, the engine's reads and register accesses share the read-write port,
arbitrated in ``xpic_regs`` beside the tables' port in that order of priority. The engine
reads each capture once per slot, in its first cycle, and carries the table error
``fb - ref`` of the pair to the error stage five cycles later in a shift register that
moves once per slot (three entries of 52 bits at one tap, two at two or three taps).
Reading the words a second time for the error would fill every cycle of the port at one
tap and hold a register read for the whole pass.

The macros have typical Liberty only, so the constraints derate them by 10% and every
figure that rests on them is an estimate. Their address, mask and enable inputs carry a
40 ps slew limit that no kit cell meets at the slow corner. The flow reads a run-time copy
of their Liberty without that limit, the constraints set a reachable limit on those pins,
and the sign-off configuration lists them with that reason.

Timing budgets
--------------

Budgets count from the mean clock arrival at the registers, because the modulator and DAC
interface are balanced to the same insertion delay. At 12.5 ns with 0.3 ns of setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - left inside
   * - modulator to port register
     - 5.0 ns
     - 7.2 ns, for a buffer and the wire from the west edge
   * - observation to port register
     - 6.5 ns
     - 5.7 ns, from the south edge
   * - DAC port register to pin
     - 6.0 ns
     - 6.2 ns, for clock to output and the wire to the east edge
   * - register port, each way
     - 20 ns of 40 ns
     - 19.7 ns
   * - table read data to data register
     - falling edge plus 0.5 ns, derated
     - about 5 ns

The crossings are bounded at 10 ns by ``set_max_delay -ignore_clock_latency``, with their
hold checks removed, so the two-flop synchronizers see a bounded skew between the request
level and the held fields they qualify.

Size and outline
----------------

Synthesis maps the logic to a delay target of 8 ns at the slow corner with area recovery,
and builds the multiply-accumulates as adder trees with a prefix adder at the end. With
``TAPS`` at 1 the netlist of run 11 has 44,514 cells, 399,429 um² and 5,006 flops, close to
the 40,000 cells that the requirements estimate. The first mapping, for delay alone, gave
75,483 cells of about 6 um² each and a netlist that did not route (run 05). At that
mapping two and three cross taps added about 10,000 and 14,000 cells (run 01), so
``TAPS`` is 1.

The outline was fixed at RTL freeze from the netlist of that time (431,092 um² after scan
replacement, run 06). Starting utilization is the standard-cell area after scan
replacement (every flop counted at its scan twin's area), without tap cells, over the core
area that the macros leave free::

   core = macro area + cell area / 0.44
        = 1,901,004 + 431,092 / 0.44 = 2,880,759 um²
   width = sqrt(1.5 x core) = 2078.7 um, height = 1385.8 um

After snapping to the site and row grid the core is 2078.74 x 1387.20 um inside a 12 um
margin for the supply ring. The netlist of run 11 has 430,749 um² after scan replacement,
43.8% of the free core. The macro ring needs 1976.0 um across (two captures, a table, two
55 um channels and two 10 um capture gaps) and 1360.6 um down, so it fits with 102.7 um
and 26.6 um to spare.

Area by unit
~~~~~~~~~~~~

The netlist is flat, but every register keeps the hierarchy of its RTL name. Each logic
cell is given to the units whose register, macro or output port inputs it reaches through
logic alone, and a cell that serves several units is shared evenly among them (1,104
cells, 5,265 um²). Areas are after scan replacement, which adds 6.26 um² to every flop.
Logic that feeds a register of another unit is counted with that unit. The access
arbitration of ``xpic_regs``, for example, drives the wrappers' pin registers, so it is
counted with the wrappers.

The table is generated by ``scripts/area_report.tcl`` from the scan database of run 11.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - logic cells
     - area, um²
   * - ``u_precancel``
     - 305
     - 3,847
     - 39,758
   * - ``u_predistort_h``, with its ``u_index``
     - 486
     - 6,104
     - 61,981
   * - ``u_predistort_v``, with its ``u_index``
     - 486
     - 6,086
     - 61,864
   * - ``u_lms``, sequencing, accumulators and error pipeline
     - 1,345
     - 6,253
     - 73,538
   * - ``u_lms``, four ``xpic_cmac``
     - 860
     - 12,759
     - 126,230
   * - ``u_lms``, two ``xpic_index``
     - 88
     - 1,793
     - 16,928
   * - ``u_capture``
     - 223
     - 268
     - 8,153
   * - ``u_regs``
     - 103
     - 488
     - 6,597
   * - ``u_bridge``, with its three synchronizers
     - 213
     - 187
     - 7,712
   * - ``u_reset_dsp``, ``u_reset_reg``
     - 4
     - 0
     - 106
   * - four ``xpic_table_ram``
     - 628
     - 394
     - 19,271
   * - four ``xpic_capture_ram``
     - 268
     - 214
     - 8,553
   * - logic in front of output ports
     - 0
     - 8
     - 60
   * - total
     - 5,009
     - 38,401
     - 430,749

The registers include the three clock gates. The total of cells is 44,514 with the shared
ones. The engine is half of the area, and its four complex multiply-accumulates alone are
29%.

Single-ported captures
~~~~~~~~~~~~~~~~~~~~~~

Tying off the captures' read ports removed each wrapper's read address, read data and
forwarding registers, 84 per capture in the netlist. The engine now carries the feedback
word of each pair to its error stage in flops, so it gained 156 registers and 451 logic
cells. The net saving is therefore 3,902 um² after scan replacement, not the 9,300 um² of
the wrappers alone. The dual-ported netlist is the one of runs 08 to 10.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area, um²
     - flops
     - after scan, um²
   * - dual-ported captures (run 10)
     - 44,187
     - 402,204
     - 5,186
     - 434,651
   * - single-ported captures (run 11)
     - 44,514
     - 399,429
     - 5,006
     - 430,749

.. list-table::
   :header-rows: 1

   * - unit
     - registers, run 10
     - registers, run 11
     - area, run 10, um²
     - area, run 11, um²
   * - four ``xpic_capture_ram``
     - 604
     - 268
     - 17,852
     - 8,553
   * - ``u_lms``
     - 2,137
     - 2,293
     - 211,068
     - 216,695
   * - every other unit
     - 2,448
     - 2,448
     - 205,731
     - 205,501

Placed overhead
~~~~~~~~~~~~~~~

Layout adds cells to the scan-replaced netlist and resizes others. The table sorts the
difference by cause, from each cell's name and master: port buffers (``input*``,
``output*``), tie cells, slew and capacitance repair (``wire*``, ``load_slew*``,
``max_cap*``), timing repair (``rebuffer*``, ``split*``, ``clone*``), cells resized by
either repair, buffers removed, the clock trees (``clock_*`` and the ``clk_reg`` tree),
the pads that balance the clock tree (``clock_pad*``), hold cells and antenna diodes. Tap
cells (10,222 cells, 12,790 um² in run 11) are left out.

The table is generated by ``scripts/area_report.tcl``. Run 10 is the old floorplan with
dual-ported captures, placed and routed. Run 11 is the present floorplan and netlist.

.. list-table::
   :header-rows: 1

   * - cause
     - run 10, routed, um²
     - run 11, placed, cells
     - run 11, placed, um²
     - run 11, clock tree, cells
     - run 11, clock tree, um²
   * - port buffers
     - 1,464
     - 245
     - 1,464
     - 245
     - 1,464
   * - tie cells
     - 274
     - 119
     - 439
     - 119
     - 439
   * - slew and capacitance repair
     - 19,026
     - 1,044
     - 13,338
     - 1,044
     - 13,347
   * - timing repair
     - 2,909
     - 242
     - 2,142
     - 440
     - 3,297
   * - cells resized
     - 10,330
     - 1,621
     - 7,254
     - 2,207
     - 10,461
   * - buffers removed
     - -116
     - -28
     - -135
     - -43
     - -198
   * - clock trees
     - 14,239
     -
     -
     - 478
     - 6,096
   * - clock balance pads
     - 1,734
     -
     -
     - 195
     - 1,464
   * - hold cells
     - 70
     -
     -
     - 4
     - 40
   * - antenna diodes
     - 12,742
     -
     -
     -
     -
   * - total
     - 62,671
     -
     - 24,502
     -
     - 36,410

Run 10 placed 497,322 um² of cells over 434,651 after scan replacement. After its clock
tree it stood at 49,929 um² over the netlist, against 36,410 in run 11. Each part is cut
at its cause as follows.

* The clock trees of run 10 used ``clkbuf_16`` for all 477 leaf buffers. The leaves are
  now sized to their cluster (``clkbuf_4`` up to twelve sinks, ``clkbuf_8`` up to twenty),
  and the tree and its pads fell from 15,973 um² to 7,560 um² in run 11.
* Antenna repair put 5,092 diodes in before detailed routing in run 10. Repair now
  follows detailed routing and adds a diode only where a violation remains on the real
  wires. Run 10 left 170 such nets.
* Slew and capacitance repair is the largest part left, 13,347 um² in run 11. Of its 1,044
  buffers, 667 (6,272 um²) hang on a macro output, 357 of them on the two side tables,
  whose read data run the length of a side channel to its mouth. The scan enable tree
  takes 1,376 um² and the engine 1,363 um². Most of the macro share comes from pin
  registers that stand far from their pins (see Placement). Placed at their mouths, they
  leave only the buffers that the length of the side channels calls for.
* Timing repair and resizing (13,758 um² in run 11) serve the engine and the
  predistorters' multiplies at the slow corner. Setup repair no longer keeps buffers that
  it strung in series.
* Port buffers, tie cells and hold cells are 1,943 um² together and stay.

To run the script, name the stages to compare with the scan database in ``STAGES``::

   FLOW_THREADS=2 STAGES="placed cts" openroad -exit -no_init -threads 2 scripts/area_report.tcl

The script stops with an error when the scan database or a named stage is missing. It also
prints the per-unit table above, the added buffers by the unit or macro that drives them,
and the register checks below.

Logic without function
~~~~~~~~~~~~~~~~~~~~~~

Every logic cell of run 11 reaches a register, a macro or an output port, and every
register and macro reaches an output port, so synthesis has left no dead cone. The
netlist still holds 42 registers whose value never changes, and the logic that two of
them select. Synthesis keeps them because the flow tells it never to tie off a register whose
value is unknown before its first clock (``-keepdc``). Each goes at the next RTL change,
for the reason given. ``scripts/area_report.tcl`` lists them, with the cells that reach no
output port and the registers that repeat another's inputs.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - why the value is constant
     - change
   * - ``u_cap_*.din0_q[31:24]``
     - 32
     - Capture words carry zero in byte 3, and ``dout0[31:24]`` is never read.
     - Tie ``din0[31:24]`` low in ``xpic_capture_ram``.
   * - ``square_i_q[1]``, ``square_q_q[1]`` in each ``xpic_index``
     - 8
     - Bit 1 of a square is always zero, since n² mod 4 is 0 or 1.
     - Keep bits 21:2 and 0 of each square.
   * - ``u_lms.g_pol[*].u_cmac_b.conj_q``
     - 2
     - The B units always conjugate, since ``conj_b`` is tied high. Because the register is
       kept, so is the adder and subtractor pair that it selects between.
     - Give ``xpic_cmac`` the conjugation as a parameter for the B units.

The 42 registers are 1,140 um² (0.3%). ``u_bridge.running`` also loads a constant, but it
tells the front end that ``clk_dsp`` has left reset, so it serves a function.

The netlist also holds 86 registers that repeat another register's inputs. Of these, 38
are the constant registers above, and 37 are wrapper pin registers that are kept apart so
that each stands beside its own macro: the write address of the two reference and of the
two feedback captures, and the read address and enable of the tables. The other 11 are the
delayed conjugate and shift inputs of the ``xpic_cmac`` units, which the two polarizations
repeat. Sharing them would save under 300 um².

Floorplan
---------

The eight macros form a ring with their working ports facing the logic. The captures stand
in the corners, the reference captures on the north and the feedback captures on the south
beside the observation port. The side tables stand at the middle of the west and east edges.
Since revision 4 the middle tables stand beside a corner capture, the north table 20 um from
the north-east capture and the south table 20 um from the south-west one, so that each row
has one vertical channel of 192.7 um and a gap that holds no rows (see "Table positions"). No macro is
rotated by 90 degrees, so every macro keeps its met4 ring sides upright under the
horizontal met5 straps. Every macro top is placed 0.8 um above a multiple of 6.9 um, where
the SRAM pins meet the routing tracks cleanly, and rows within 4 um of a macro are cut.

Macro pins
~~~~~~~~~~

Every macro has pins on all four edges. The counts below are taken from the kit's LEF
views, in R0.

.. list-table::
   :header-rows: 1

   * - edge
     - table, ``32x256``
     - capture, ``32x512``
   * - south (met4)
     - 74: ``din0``, ``dout0``, ``wmask0``, ``clk0``, one ``addr0`` and four ``addr1`` bits
     - 72: ``din0``, ``dout0``, ``wmask0``, two ``addr0`` and two ``addr1`` bits
   * - north (met4)
     - 34: ``dout1``, ``clk1``, one ``addr1`` bit
     - 35: ``dout1``, ``clk1``, two ``addr1`` bits
   * - west (met3)
     - 9: seven ``addr0`` bits, ``csb0``, ``web0``
     - 10: seven ``addr0`` bits, ``csb0``, ``web0``, ``clk0``
   * - east (met3)
     - 4: three ``addr1`` bits, ``csb1``
     - 6: five ``addr1`` bits, ``csb1``

The captures use the read-write port alone. Their north and east edges carry only tied
pins (``addr1``, ``clk1``, ``csb1``) and the open ``dout1``, and two more tied ``addr1``
bits lie on the south edge among the read-write pins. Each capture is therefore turned so
that both tied edges face the core edges, and its read-write edge faces a side channel.
``wmask0`` is tied high on every macro.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - core edges
     - side channel
     - vertical channel
     - centre
   * - ``u_cap_ref_h``
     - north-west
     - MY
     - read port (tied)
     - read-write port
     - control
     -
   * - ``u_cap_ref_v``
     - north-east
     - R0
     - read port (tied)
     - read-write port
     - control
     -
   * - ``u_cap_fb_h``
     - south-west
     - R180
     - read port (tied)
     - read-write port
     - control
     -
   * - ``u_cap_fb_v``
     - south-east
     - MX
     - read port (tied)
     - read-write port
     - control
     -
   * - ``u_table_h1``
     - north
     - MY
     - read data
     -
     - read control in the wide channel, read-write control in the gap
     - read-write port
   * - ``u_table_v0``
     - south
     - MX
     - read data
     -
     - read-write control in the gap, read control in the wide channel
     - read-write port
   * - ``u_table_h0``
     - west
     - R0
     - read-write control
     - read data above, read-write port below
     -
     - read address
   * - ``u_table_v1``
     - east
     - MX
     - read address
     - read-write port above, read data below
     -
     - read-write control

The east table was turned to MX in revision 4, so that its read data leave through the lower
east side channel, about 460 um nearer the south table's read mouths, between which
``u_predistort_v`` stands. Against the same region plan in R0 it took the first global route
from 42,205 to 37,045 overflowing cells (trials A and A2, run 19).

Table positions
~~~~~~~~~~~~~~~

The middle tables stand beside a corner capture, with a 20 um gap between them, instead of at
the middle of their edge. The census gives the reason: a mouth's budget grows with its width,
but no unit of this netlist that fits a 106 um channel at 66% has an interface much below 150
nets (run 19), so four channels of 106 um could not hold their logic within about 195 nets
each. Two channels of 192.7 um, each with a budget of about 355 nets and 63,720 um² of rows,
can hold a tenth of the logic cut from the netlist with about 200 to 250 nets. The gaps beside
the tables keep no rows (the rows under 14 um are cut) and carry only the control pins of the
table and the capture that face them (19 nets, against 38 at 60% of their free met2 and met4
tracks). The north table stands beside the north-east capture and the south table beside the
south-west one, so that the wide channels open at the north-west corner of the centre, where
the west table's read data and the register port enter, and at its south-east corner, beside
the east table's read data and the observation port. The north table is turned MY, so that its
read control faces the wide channel and its read-write control the gap; the south table's
read control faces the wide channel in MX already.

Against run 19's best region plan (B2, 7,858 overflowing cells on the first global route), the
wide channels alone, with no region, took the first global route to 805 cells, and with the
channels filled by a partition to 242 (trial S1) and 476 (S2, the present flow); see "Region
plans".

Table read data leave the macros 0.35 to 0.5 ns after the falling edge and have about
4.5 ns to spare at placement, which covers the way round through an edge gap to the
register at the nearest channel mouth.

Gaps and channels
~~~~~~~~~~~~~~~~~

A horizontal gap or channel routes along met3 (0.68 um pitch, 1.47 tracks per um) and
met1 (0.34 um), a vertical one along met2 (0.46 um, 2.17 tracks per um) and met4
(0.92 um). Each region is sized by its first layer, met3 or met2, and the second is
reserve, because met1 is held back for pin access and met4 carries the straps. The nets
that cross the narrowest section of a region may use at most 60% of the tracks that the
grid leaves free along its whole length. The nets are the signal and clock pins that face
the region and the ports that enter through it. A tied pin is served by a tie cell beside
it and crosses nothing. Side channels, table gaps and channel mouths hold no rows, so
their tracks are not taken by rails or the straps' via stacks.

Each value of ``macro_edge_gaps`` and ``channel_width`` in ``flow/settings.tcl`` comes
from the pin nets of the edges that face the region:

.. list-table::
   :header-rows: 1

   * - region, setting
     - nets across
     - least size at 60%
     - value
     - result
   * - capture gaps, ``north_west``, ``north_east``, ``south_west``, ``south_east``
     - none (3 and 6 tie nets per capture)
     - 4 um halo and one 2.72 um row for the tie cells, 6.7 um
     - 10 um (12.3 to 13.1 um on the north and south after the macro tops snap)
     - met
   * - middle tables' gaps, ``north``, ``south``
     - 33 read-port nets, which split at the middle of the table, 17 each way
     - 29 met3 tracks, 19.7 um
     - 20 um (17.5 um on the south after the snap)
     - met on the north, 59% of met3. The south gap has 26 met3 tracks, so it uses 65%
       of met3 alone and 22% with met1
   * - side tables' gaps, ``west``, ``east``
     - 9 read-write control nets on the west, 4 read control nets on the east
     - 15 met2 tracks, 6.9 um
     - 14 um
     - met, 30% and 13% of met2
   * - vertical channels, ``channel_width``
     - 100 in the north-west channel (81 register port, clock and reset ports, 18 pins
       and one clock), 34 to 44 in the others
     - 167 met2 and met4 tracks, 54.6 um, or 81 um on met2 alone
     - 55 um least, 106.3 um as the ring leaves them
     - met, 46% of met2 in the north-west channel
   * - side channels, set by the west and east columns
     - 103 in the upper ones (25 ports), 138 in the lower ones (24 ports)
     - 117 and 157 um on met3 alone, 39 and 52 um with met1
     - 66.5 and 64.8 um
     - missed on met3 alone (105% and 145%), met with met1 counted in full (35% and 48%)

The side channels miss the rule outright. The west and east columns stack a capture, a
table and a capture, which leaves 156.6 um of the core height for the two capture gaps and
the two side channels. With 10 um capture gaps each side channel gets about 65 um after
the macro tops snap, and closing the capture gaps to their least of 6.7 um would add only
3 um to each. The side channels therefore rely on met1, which has no cell pins to serve
there because they hold no rows. With the global router's adjustments (30% of met1 and 5%
of met3 held back) the lower side channels stand at 62%, and the upper ones at 45%. The
side channels hold no logic at all, and the modulator and DAC pins of each polarization
enter through a different one, so that no side channel carries a whole interface beside
the data pins of two macros.

The south table gap misses the rule on met3 alone by 5 points, because the snap of the
macro tops takes 2.5 um of its 20 um. It meets it with met1.

The west and east gaps are wider than their nets need. Closing them to 8 um would give
the band beside each side table about 2,400 um² more rows, an estimate that no run has
measured.

The table below is generated by ``scripts/channel_report.tcl`` from the power grid
database of run 11. Run it after the power grid stage, or on a later stage with
``STAGE``::

   FLOW_THREADS=2 openroad -exit -no_init -threads 2 scripts/channel_report.tcl

.. list-table::
   :header-rows: 1

   * - region
     - width, um
     - nets across
     - free tracks, first and second layer
     - use of the first layer
     - use of both
   * - north-west vertical channel
     - 106.3
     - 100
     - 219 met2, 106 met4
     - 46%
     - 31%
   * - other vertical channels
     - 106.3
     - 34 to 44
     - 219 to 223 met2, 106 to 110 met4
     - 15 to 20%
     - 10 to 14%
   * - upper side channels
     - 66.5
     - 103 and 102
     - 98 met3, 195 met1
     - 105%
     - 35%
   * - lower side channels
     - 64.8
     - 138
     - 95 met3, 191 met1
     - 145%
     - 48%
   * - north table gap
     - 20.0
     - 17 each way
     - 29 met3, 59 met1
     - 59%
     - 19%
   * - south table gap
     - 17.5
     - 17 each way
     - 26 met3, 51 met1
     - 65%
     - 22%
   * - side tables' gaps
     - 13.8
     - 9 (west), 4 (east)
     - 30 met2, 12 met4
     - 30%, 13%
     - 21%, 10%
   * - capture gaps
     - 10.1 to 13.1
     - tie nets only
     - 11 to 22 on the first layer
     - 0%
     - 0%

The table gaps carry the 33 read port nets of the middle tables, and the count assumes
that each net leaves towards the nearer channel mouth. Should every read data net go
towards one mouth, 33 nets would use 114% of the 29 met3 tracks of the north gap and 38%
with met1.

The pins enter through the channel mouths of their edge: the modulator on the west, the
DAC interface on the east, the observation receiver on the south, and the register port,
clocks, resets and test ports on the north. Since revision 4 the register port, ``clk_reg``,
``rst_reg_n``, ``clk_dsp``, its reset and the test ports (101 pins, 92 um at two met2 tracks)
all enter through the wide north-west channel, and both observation buses (49 pins) through
the wide south-east channel, because the gaps beside the middle tables carry only the pins
of the macros that face them.

Mouth census
~~~~~~~~~~~~

The sizes above count the macro pin nets alone. The census counts every net that crosses an
inner mouth: a net crosses when one of its terminals lies in a passage (a vertical channel or a
side channel, with the edge gaps beyond it) and another outside it. A cell counts at its
centre, a macro pin at its own shape and a port at its pin, and a point outside the centre
belongs to the nearest passage. Each net is sorted by the units of its driver and of its loads,
where a logic cell belongs to the units whose registers, macro pins or output ports it reaches
through logic alone (``flow/units.tcl``). The census is generated by
``scripts/mouth_census.tcl`` from a stage's database::

   STAGE=placed FLOW_THREADS=2 openroad -exit -no_init -threads 2 scripts/mouth_census.tcl

The budget of a vertical mouth is 60% of the free met2 and met4 tracks across the channel, and
the floorplan check holds the placed design to it. It also reports met2 alone, where most
markers of run 18 lay. The census of run 18's placed database (release 1.1, built from
committed files at ten threads):

.. list-table::
   :header-rows: 1

   * - mouth
     - nets across
     - logic, macro, port, clock
     - free met2 and met4 tracks
     - budget at 60%
     - drivers of most nets
   * - north-west
     - 229
     - 167, 61, 0, 1
     - 219 and 106
     - 195
     - ``u_table_h1`` 59, ``u_bridge`` 58, shared logic 48, ``u_precancel`` 25
   * - north-east
     - 366
     - 322, 43, 0, 1
     - 223 and 109
     - 199
     - ``u_predistort_h`` 252, ``u_table_h1`` 47, shared logic 28
   * - south-west
     - 379
     - 296, 80, 0, 3
     - 219 and 106
     - 195
     - ``u_lms`` 127, ``u_table_v0`` 84, shared logic 70, ``u_lms`` multiplies of h 55
   * - south-east
     - 308
     - 242, 63, 0, 3
     - 223 and 109
     - 199
     - ``u_lms`` 82, ``u_lms`` multiplies of v 73, shared logic 56, ``u_table_v0`` 51
   * - side channels, upper
     - 115 and 114
     - 0, 89, 25, 1
     - 98 met3 and 195 met1
     - 175
     - shared logic 48, the reference capture's wrapper 39, ports 24 to 26
   * - side channels, lower
     - 174 each
     - 0, 149, 24, 1
     - 95 met3 and 191 met1
     - 171
     - shared logic 56, the side table's wrapper 53, the feedback capture's wrapper 40

Every vertical mouth misses its budget, and the busiest two (north-east and south-west) are the
two where run 18's route left most markers. Most of their nets are not interfaces at all but
the inner nets of a unit that the placer had split across the mouth: 252 of the 366 nets at
the north-east mouth run between registers and logic of ``u_predistort_h`` on both sides of
it, and 182 of the 379 at the south-west mouth between parts of the engine. The macro pin nets
that the channel sizes were made for are 43 to 80 nets a mouth. The census therefore asks for
regions that keep each unit whole on one side of a mouth, rather than for wider mouths.

Rows for logic
~~~~~~~~~~~~~~

Hard placement blockages cover the side channels and the tables' edge gaps out to the core
edge, and the first 25 um of each vertical channel mouth, the outer one out to the core
edge. The rows under them are removed, because soft blockages still let repair and
legalization put cells there. The captures' edge gaps stay under soft blockages, because
the tie cells of their read ports are legalized into them.

The table is generated by ``scripts/channel_report.tcl`` from the power grid database of
run 11. Rows are counted without tap cells. Run 10 had 679,553 um² of rows open to logic.

.. list-table::
   :header-rows: 1

   * - region
     - rows, um²
   * - central region (one channel width inside the ring)
     - 427,855
   * - four vertical channels, 33,282 each
     - 133,128
   * - band between the central region and the ring
     - 143,193
   * - open to logic
     - 704,175
   * - capture edge gaps, under soft blockages
     - 22,001

Density
~~~~~~~

The cells after scan replacement fill 61.2% of the rows open to logic. Layout overhead
then decides the density.

.. list-table::
   :header-rows: 1

   * - overhead
     - um²
     - density
   * - none
     - 0
     - 61.2%
   * - run 10, placed and routed
     - 62,671
     - 70.1%
   * - run 11, placed
     - 24,502
     - 64.7%
   * - run 11, after the clock tree
     - 36,410
     - 66.3%
   * - most for 66%
     - 34,007
     - 66.0%
   * - most for 63%
     - 12,881
     - 63.0%

The density of 63 to 66% that the first full pass called for therefore needs the overhead
below 34,000 um², about half of run 10's. Run 11 is 2,400 um² over that after its clock
tree, before antenna repair and the repair on extracted parasitics. The cut that remains
is in the slew and capacitance repair on the macro outputs and in the timing repair of the
engine. Counting the capture gaps' rows, which take tie cells, lowers every figure by about
two points.

Placement
~~~~~~~~~

Global placement holds cells in regions of two kinds (``flow/regions.tcl``). A unit region
(``unit_regions`` in ``flow/settings.tcl``) takes the cells of named units, found by the units
that own them (``flow/units.tcl``). A partition region (``partition_regions``) takes the part of
the netlist that has the fewest nets to the rest, cut by TritonPart from the free cells with a
given share of their area: the macro pins and ports of the region's passage stand on its side,
every other pin and every cell already in a region on the other, cell area is the weight, and
clock nets and nets of more than 60 pins are left out. The cut therefore counts the nets that
will cross the passage's mouth. TritonPart holds the share only loosely (one seed in six gave
0.2%, another 90.8%), so each of six seeds is kept only within one point of the share, and the
least cut among those is taken; its integer-programming start is left out, because it stopped
on an assertion with the south channel's hypergraph. The regions are boxes drawn over the edges
of the macro ring, so they follow the macros without coordinates of their own, and each is cut
to the rows inside it. Global placement spreads a region's cells over its whole box and finds no
rowless area in a region, so with the channel's mouths inside the box a sixth of the north
channel's cells were placed where no row stands, and legalization packed them into the rows on
both sides of the mouth (bins to 97%, run 21). The regions guide global placement alone: they
are removed before repair and legalization. Global placement counts
every placement blockage as fixed area inside every region, which leaves a region no room, so
the blockages are lifted while it runs. The rows under the hard blockages are cut anyway, and
the rows of the captures' edge gaps are held by fixed fill cells for that time. Global
placement runs in its routability mode and stops at 5% overflow.

In the present plan each wide vertical channel is a partition region with a tenth of the free
cell area, and no unit region is set. At ten threads and at four the cut is the same:

.. list-table::
   :header-rows: 1

   * - region
     - box
     - cells, share of the free cell area
     - nets cut
     - cells against rows at global placement
   * - ``north_channel``
     - north-west capture's east edge to the north table's west edge, north table's inner
       edge to the core edge
     - 3,879 cells, 38,898 um², 9.0%
     - 219, at seed 1
     - 39,839 against 63,720 um², 62.5%
   * - ``south_channel``
     - south table's east edge to the south-east capture's west edge, core edge to the south
       table's inner edge
     - 3,757 cells, 35,620 um², 9.1%
     - 206, at seed 4
     - 36,564 against 63,720 um², 57.4%

While global placement runs, fixed fill also takes 40% of the rows in the 40 um beyond each
channel's inner mouth (``exit_screen``). Each side channel carries 92 to 149 nets, most of them
macro pins and 24 or 25 ports, into a corner of the centre, and each wide channel about 250, and
the detailed router left most of its markers beyond those mouths (run 21, trials chain and
exit). The fill is removed with the regions, so that
the port buffers, repeaters and pin registers that repair and legalization bring find room.

Repair after global placement places the repeaters of a long net along its route. Over a
channel without rows they are legalized into the first rows at the channel's end, where run
21's trial clip had 273 of its 1,425 repair buffers in chains of two to four, each the only load
of a buffer within 40 um. After the first legalization the stage takes out every such repair
buffer (``piled_repeater_distance``) before it repairs slews again.

The densities count tap cells as cells. Run 19's unit regions (trial B2, each predistorter
between the read-data mouths of its two tables and the precanceller between the modulator's
side channels) are kept in the record of that run.

Region plans
^^^^^^^^^^^^

Three region plans that differ in what they move were judged at global routing (run 19, each
at four threads from run 18's scan database, with the flow of the commit named in the run
record), against run 18 and against the same flow with no regions at all:

.. list-table::
   :header-rows: 1

   * - trial
     - regions
     - placed wire, m
     - nets across the north-west, north-east, south-west and south-east mouths
     - first global route, overflowing cells and wire
     - worst setup at ss after the repair on global routes
   * - run 18
     - none, rows thinned at the mouths
     - 2.21
     - 229, 366, 379, 308
     - 999, 3.72 m
     - -4.10 ns
   * - A
     - each engine multiply in a vertical channel with a patch of the centre in front of
       it, every other unit in a region of the centre
     - 2.69
     - 411, 322, 348, 337
     - 42,205, 5.06 m
     - -11.42 ns
   * - A2
     - A with the east table mirrored
     - 2.67
     - 406, 303, 348, 358
     - 37,045, 4.93 m
     - -13.98 ns
   * - B2
     - the two predistorters with their middle tables' wrappers and the precanceller, the
       rest free, east table mirrored
     - 2.53
     - 424, 405, 436, 365
     - 7,858, 4.40 m
     - -3.55 ns, with 9,379 cells overflowing after it
   * - C2
     - B2 and the engine core in a band across the middle
     - 2.79
     - 455, 623, 347, 512
     - 23,269, 4.90 m
     - not run, stopped after the first route
   * - control
     - none, east table mirrored, no thinning
     - 2.22
     - 268, 362, 351, 420
     - 1,508, 3.80 m
     - -5.23 ns

Every region plan missed the gate by far, and each moved the crossings rather than removing
them. Held in the centre, a unit leaves the channels to the cells of no region (the wrappers,
the register bank, the capture unit and the shared arbitration), whose nets reach every side,
so the mouths of B2 and C2 carry more nets than run 18's. Held in a channel, a whole multiply
crosses its mouth with its stage-to-stage nets, and its rounding shifter's wide nets no longer
fit the channel: 308 of the congested cells over the north table in trial A carry
``extended_re`` and 306 carry ``product_ii`` of the north multiplies. Every region also costs
placed wire (14 to 27%), because the routability mode can no longer spread a region's cells
beyond its box. The census gives the cause: no unit of this netlist that is small enough for a
channel's 22,000 um² at 66% has an interface much below 150 nets, so a channel filled to the
density budget cannot keep within the mouth budget of about 195 nets. The gate therefore needs
a change of the floorplan (table positions, channel widths or fewer rows behind each mouth),
which revision 4 allows with the outline and the macros kept.

The floorplan was then changed (see "Table positions") and judged at global routing in run 20
from the same scan netlist, with the census counting a macro pin on an edge that faces the
centre as the centre's (the centre reaches 2 um into the macros; run 18's census above counts
such pins with the nearest passage). The two gaps beside the middle tables carry 35 to 37 nets
against budgets of 36 and 38 in every trial.

.. list-table::
   :header-rows: 1

   * - trial, threads
     - regions
     - nets across the north-west and south-east mouths (budgets 355 and 360)
     - first global route, overflowing cells
     - after the repair on global routes: overflow, worst setup at ss, clock skew
   * - S0, four
     - none
     - 385, 416
     - 805
     - 1,319, -5.14 ns, 0.62 ns
   * - S1, four
     - each wide channel a partition region of 9.2% of the cell area, taps counted in it
     - 318, 264
     - 242
     - 667, -2.27 ns, 0.62 ns
   * - S2, ten (the present flow)
     - each wide channel a partition region of 10% of the free cell area, taps left out; the
       side channels' inner mouths under a blockage
     - 362, 248
     - 476
     - 808, -3.23 ns, 0.42 ns

The wide channels took the first global route from thousands of overflowing cells to hundreds,
and the partitions, which give each channel a part of the netlist with few nets to the rest,
lowered it further. None reached the gate of 116 cells after the repair. In S1 the overflow
after the repair lay where the side channels open into the centre's corners; S2 keeps those
mouths clear, and its overflow lies at the north-west mouth, whose 362 nets exceed its budget
by 7: the partition cut 219 nets, and 135 of the crossing nets are driven by buffers that the
repair after global placement added. The worst paths after the repair are high-fanout selects
into the multiplies (``u_lms.slot_token_q[10]`` into the product registers of a
``u_cmac_b``: -2.27 ns in S1, -3.23 ns in S2; and in S1 the west table's ``forward_q`` into
``u_predistort_h``'s products), whose wires keep slews of 1.1 to 1.6 ns after one round of
repair.

Run 21 kept S2's regions and changed how the cells reach their rows, judged the same way at
four threads from the same scan netlist:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - nets across the north-west and south-east mouths
     - first global route, overflowing cells
     - after the repair on global routes: overflow, worst setup at ss, clock skew
   * - clip
     - region boxes cut to their rows
     - 254, 237
     - 401
     - 887, -2.69 ns, 0.69 ns
   * - margin
     - clip, and repair after placement with 30% margins on slew and capacitance
     - not counted
     - 789
     - 1,144, -2.31 ns
   * - chain
     - clip, and piled repeaters taken out
     - 254, 237
     - 333
     - 523, -2.05 ns, 0.68 ns
   * - exit
     - chain, and fill on 40% of the rows beyond each side channel's inner mouth
     - 260, 233 (floorplan check)
     - 296
     - 479, -1.91 ns, 0.71 ns
   * - exit2 (the present flow)
     - exit, and the same fill beyond the vertical channels' inner mouths
     - 253, 232 (floorplan check)
     - 394
     - 542, -2.45 ns, 0.71 ns

Cutting the boxes to their rows took the north-west mouth from 362 to 254 crossing nets and
most overflow from it, which then lay at the four corners of the centre where the side channels
enter. The margins of trial margin took the slew misses on the first global route from 2,834 to
333, but their 691 further buffers doubled the overflow, so the repair after placement keeps the
bare limits. Fill at the corners (150 by 150 um at 25%, trial rtl) moved the overflow into the
middle of the centre (666 cells on the first route), so the fill stands only at the side
channels' exits. Two trials also changed the RTL: a copy of unit B's select for each
polarization, and the precanceller's zero entered ahead of its port register (trial rtl2 on
chain: 499 and 640 cells, -2.22 ns, with the worst paths then in ``u_predistort_h``). Neither
is in the design. None of the trials reached the gate. The detailed routes of chain and exit
are the first to end their budget of 13 passes below run 18's 1,941 markers: 466 and 397.
Exit's markers lie nearly all in the 100 um beyond the north-west mouth (371), whose bins its
fill had raised to 99%. With the fill beyond the vertical channels' mouths too (exit2) the route
ended its budget at 38 markers, 35 of them in one 100 um bin of the centre, although its global
route overflowed more.

No 100 um bin may stand more than 5 points above the mean of its region, and cells must
fill less than 55% of the rows within 10 um of the registers of each ``xpic_index``
instance. The floorplan check (``scripts/check_floorplan.tcl``) holds the placed design to
both rules, counting tap cells as cells and their sites as rows.

The tables below are generated by ``scripts/channel_report.tcl`` from the placed and
clock tree databases of run 11, and by the floorplan check on the placed database. The
band is the ring of rows between the central region and the macros, which holds the pin
registers and most repair buffers.

.. list-table::
   :header-rows: 1

   * - region
     - cells, placed, um²
     - density, placed
     - cells, clock tree, um²
     - density, clock tree
   * - central region
     - 271,041
     - 63.3%
     - 277,157
     - 64.8%
   * - vertical channels
     - 84,624
     - 63.6%
     - 87,302
     - 65.6%
   * - band
     - 99,131
     - 69.2%
     - 102,019
     - 71.2%
   * - capture edge gaps
     - 455
     -
     - 681
     -

.. list-table::
   :header-rows: 1

   * - unit, registers
     - central region
     - vertical channels
     - band
   * - ``u_lms`` without its multiplies, with its ``xpic_index``, 1,433
     - 1,120
     - 71
     - 242
   * - ``u_lms`` multiplies, 860
     - 601
     - 209
     - 50
   * - ``u_precancel``, 305
     - 135
     - 31
     - 139
   * - ``u_predistort_h``, 486
     - 146
     - 216
     - 124
   * - ``u_predistort_v``, 486
     - 202
     - 113
     - 171
   * - ``u_capture``, 223
     - 90
     - 97
     - 36
   * - ``u_regs``, 103
     - 102
     - 1
     - 0
   * - ``u_bridge``, 213
     - 6
     - 205
     - 2
   * - four tables' wrappers, 628
     - 206
     - 103
     - 319
   * - four captures' wrappers, 268
     - 44
     - 67
     - 157

.. list-table::
   :header-rows: 1

   * - rule, run 11 placed
     - region
     - figure
     - result
   * - bins within 5 points of the mean
     - central region
     - mean 64.0%, worst bin 69.6%, 5.6 points above
     - missed
   * - bins within 5 points of the mean
     - north-west vertical channel
     - mean 67.3%, worst bin 78.9%, 11.6 points above
     - missed
   * - bins within 5 points of the mean
     - other vertical channels
     - 2.4 to 4.9 points above
     - met
   * - below 55% round each ``xpic_index``
     - the four instances
     - 61.5 to 65.1%
     - missed
   * - no logic in routing areas
     - capture edge gaps
     - 66 port buffers, 42 of them north of ``u_cap_ref_h``
     - missed

The register bank stands in the central region and the ``clk_reg`` front end in the
north-west vertical channel, as planned, and 78% of the engine's own registers are in the
central region. The predistorters and the pin registers miss their places. The registers
of ``u_predistort_h`` centre on (1275, 1024) um, beside the north-east mouth of
``u_table_h1``, about 850 um (x plus y) from the mouth where the read data of
``u_table_h0`` leave their side channel. Of the 696 wrapper pin registers, 376 stand more
than 200 um from their pin:

.. list-table::
   :header-rows: 1

   * - distance from the pin, um
     - pin registers, run 11 placed
   * - up to 50
     - 167
   * - 50 to 100
     - 78
   * - 100 to 200
     - 75
   * - 200 to 400
     - 150
   * - 400 to 800
     - 209
   * - over 800
     - 17

A side table's read data pins lie along a side channel, up to 480 um from its mouth, so
some of this distance comes with the floorplan. The rest is the placer pulling each
register towards its loads. Because global placement fences no unit in, the flow must place
the pin registers at their mouths, and each predistorter between its two mouths, before
global placement, and leave the rest to wirelength. The ports' input buffers of the north
edge are legalized into the capture gaps, because the outer channel mouths are blocked
out to the core edge.

ECO whitespace
~~~~~~~~~~~~~~

The ECO adds about 30 cells at each of the four ``xpic_index`` instances, and at most
200 in all. To leave room for them, placement pads the registers of every ``xpic_index``
and each gate of their fan-out up to the next register by two sites on each side (176
registers and 321 gates at global placement in run 11, 184 and 333 after repair). In run 11 this padding left 61.5 to 65.1% round the four
instances, which misses the 55% limit, so padding alone does not give the ECO its room.

Density budgets
~~~~~~~~~~~~~~~

The budgets are set from a routed trial, never from a placement, and the 70% budget of the
central region is withdrawn. Run 11 is that trial. Its routed figures go in the marked
column once its detailed route has finished. Until then the floorplan check holds the
central region and each vertical channel to 66%.

.. list-table::
   :header-rows: 1

   * - region
     - open rows, um²
     - run 11, placed
     - run 11, routed (marked place, not yet measured)
     - budget
   * - central region
     - 427,855
     - 64.0% (floorplan check)
     - run 11 routed
     - set from run 11 routed
   * - each vertical channel
     - 33,282
     - 62.1 to 67.3% (floorplan check)
     - run 11 routed
     - set from run 11 routed
   * - band between the central region and the ring
     - 143,193
     - 69.2% (channel report, without taps)
     - run 11 routed
     - set from run 11 routed
   * - within 10 um of each ``xpic_index``
     -
     - 61.5 to 65.1% (floorplan check)
     - run 11 routed
     - below 55%
   * - any 100 um bin
     -
     - 5.6 points above the mean in the centre, 11.6 in the north-west channel
     - run 11 routed
     - at most 5 points above its region's mean


Clock tree
----------

``clk_dsp`` enters at the north edge and must reach about 5,000 flops and the twelve SRAM
clock pins that are clocked (the captures' ``clk1`` is tied low) with at most 3.5 ns of
insertion delay and 0.6 ns of skew at every corner. The stock tree builder put the macros
on a branch of their own, which arrived 1.9 ns after the flops at the slow corner, so the
flow builds the ``clk_dsp`` tree itself. It splits the flops and the macro clock pins
together into clusters of at most 20 pins within 90 um, drives each cluster from a leaf
buffer at its centroid, clear of the macros, and joins the leaves in levels of
``clkbuf_16`` up to trunk buffers at the clock pin. Each macro clock pin then sits on the
same level as the flops around it. A leaf buffer is a ``clkbuf_4`` for up to twelve pins
and a ``clkbuf_8`` above that, because ``clkbuf_16`` leaves made up two thirds of the
tree's area in run 10. In run 11 the ``clk_dsp`` and ``clk_reg`` trees have 478 buffers
(6,096 um²) and 195 balance pads (1,464 um²), against 569 and 231 in run 10. Each clock gate drives one buffer beside it, and its branch is built
the same way. A subtree that ends more than 0.15 ns early gets a ``clkbuf_4`` in front.

After the tree is built the constraints are read again, so that the port budgets count
from the mean arrival of the built tree, and setup and hold are repaired at both corners
and in both modes. ``clk_reg`` reaches only the register front end next to the north edge,
through a tree from the stock builder.

Power grid
----------

The grid has met1 rails under every row, vertical met4 straps 1.6 um wide, horizontal met5
straps 1.6 um wide every 27.2 um for each supply, and a met4 and met5 ring in the die
margin. The met4 straps alternate between VDD and VSS 40.48 um apart, so each supply has a
strap every 80.96 um (88 met4 tracks). The met5 straps run over the macros and join their
met4 ring sides through via4. The drop analysis feeds each met5 strap only at its west and
east ends, as the chip grid does.

A strap of width w and length W, fed at both ends and loaded evenly with current I, drops
``I R W / (8 w)`` at its middle, where R is the sheet resistance. With 100 mW of logic and
macros (56 mA at 1.8 V) shared by 52 straps of each supply, 0.0285 ohm per square on met5
and W = 2147 um, the met5 drop is about 5 mV, 0.3% of the supply. Run 10 measured 0.31%
with the met4 straps of each supply 40.48 um apart. The met4 pitch changes only the parts
below met5. A rail segment between two straps of its supply is now 80.96 um long and, at
0.15 uA per um of row, drops about 0.03 mV. The met4 segments between two met5 straps add
under 0.1 mV. The drop therefore stays at about 0.3% (an estimate until the sign-off
analysis runs on this grid), far inside the 3% of the specification.

Routing sets the met4 pitch instead. Every strap drops a via stack onto each rail of its
supply, and the stack blocks the met2 and met3 tracks beside it. The straps also take
about three met4 tracks each. At 80.96 um for each supply there is a strap every
40.48 um, half as many as in run 10, and about 93% of met4 is left to signals. The pitch
can grow until a row segment no longer meets a strap of each supply, which needs one pitch
and one strap width of row. The shortest row segment, in the vertical channels, is
97.98 um in run 11 (``scripts/channel_report.tcl``), so the pitch could reach 96.38 um.
It is 80.96 um, twice the pitch of run 10.

Test
----

Every flop is replaced by its scan twin during layout. The scan chains are stitched by
location: seven chains on ``clk_dsp`` and one on ``clk_reg``, so no chain crosses a clock,
and no chain ends on a synchronizer's first stage. Each chain ends on the rising-edge flop of
its clock that is nearest its ``scan_out`` port and not taken by a chain before it. These
flops are picked by position before the rest of each clock's flops are split into strips of
equal count, so that the output budget of the functional mode holds at ``scan_out`` as at
every other port. Clock gates pass the clock while ``scan_en`` is high.


ECO provisions
--------------

The frozen design truncates the table index. The ECO changes the four ``xpic_index``
instances to round to nearest and clamp at 255 (the rounded value reaches 256 only near
full scale). It is a script on the routed database that adds at most 200 cells and moves
at most 500, and it keeps the macros, pins, grid and clock tree. The whitespace that it
needs is kept round each ``xpic_index`` instance as the floorplan describes.

The RTL, model and testbench changes stand in ``eco/xpic_index_round.patch``, which
``make eco`` applies to a copy of the sources under ``build/xpic_tx_eco/src``. The copy is
synthesized with the base flow's script, and sign-off of the ECO revision proves the layout
equal to that netlist.

The ECO stage (``flow/eco.tcl``) does not copy the patched netlist's cones into the layout.
Counted in the netlists that ``make synth`` and ``make eco-synth`` write, the logic from the
square registers of one instance to the next registers holds 58 to 104 cells in the base
revision and 88 to 127 in the ECO revision. About half of the ECO revision's gates compute
a function that no base gate has, so a cone copy adds over 260 cells against the limit of
200. The stage builds the rounding on the base adder instead, with these functions of the
truncated index ``t`` and the rounding bit ``r`` (bit 14 of the squared magnitude):

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - carry into index bit b
     - ``c[b] = r & t[0] & ... & t[b-1]``, so ``c[0] = r``
   * - index bit b, below 7
     - ``(t[b] ^ c[b]) | (c[7] & t[7])``
   * - index bit 7
     - ``t[7] | c[7]``

A carry out of bit 7 sets every lower bit again, which is the clamp at entry 255. The top
index bit, which the adder gives last, passes one gate of the new logic.

The stage finds its nets by function, so that it can run on any routed database of the base
RTL. For each instance it simulates the logic that depends on the square registers alone,
for 128 pairs of square values, most of them next to a half step, next to a carry through
the index bits, or in the last entry. It picks the nets that carry each index bit and the
highest carry into a bit below 15 that synthesis kept, and forms ``r`` from it. Where that
carry lies more than three bits below bit 14, the missing span is built from the squares as
a carry-lookahead in groups of three bits. The old driver of each index net then feeds the
new logic, which drives the net again, so every load and buffer behind it stays where it
was. The stage simulates the patched logic again and stops unless every index net carries
the rounded bit.

New cells start at the old drivers and are pulled towards the cells that they connect to.
The fill within 30 um of them is taken out, they are legalized with every other cell
locked, at most 60 um from their start, and the rows are filled again. Where that finds no
site, the fill is taken out as far as the 60 um window reaches and the legalization is tried
once more, still with every other cell locked. The rounding bit is made by two ``xor2_1``
cells rather than one ``xor3_2``: the ``xor3_2`` is 20 sites wide, and with run 17's
placement the widest free stretch within reach of ``u_predistort_v.u_index``, fill taken
out, was 14 sites (run 18).

The nets whose pins changed, and the nets whose met1 or li1 wires cross a new cell, lose
their wires and are routed again by incremental global routing and the detailed router.
On a converged base route the router runs three passes, which work on the nets without
wires alone, while later ones would rip up every net in a marker. Because the first passes
also leave the wires of other nets in place, a new cell can land under a wire that it then
shorts. The nets that share a marker with a rerouted net, and not one that the base route
already had, clock nets apart, therefore lose their wires too and are routed again, for at
most two more rounds. On a base route that ended with markers those rounds double the
markers (runs 13b and 13c; run 18's trial on run 17's route went from 4,837 markers after
three passes to 10,323 after one round of 554 nets). There the router runs seven passes,
whose later passes rip up and repair every net in a marker, base nets too. In that trial the
seven took 33 minutes to 1,850 markers, against the 1,805 that run 17's base route left, and
the eighth had not ended after ten minutes; the base route's last passes took 27 to 38
minutes each.

A diode then goes beside each gate pin that the antenna check still finds on the rerouted
nets. The stage takes out the fill within 30 um of the pin and puts the diode on the free
sites nearest the pin itself, at most 10 um away, or leaves it out and says so; the
cell count check fails on any added diode farther than 10 um from a gate pin of its net. In
run 14 the legalizer placed all diodes at once, and when one found no site within 60 um the
retry with a 240 um window put it 663.5 um from its pin. Why no nearer site was free was not
established, because run 14's database was not kept. The diodes' nets are then routed once
more in the same way.

The ECO stage writes ``patched.odb``, and a repair stage (``flow/eco_repair.tcl``) then
mends the timing of the paths through the new cells. The patched database is extracted in a
session of its own, and the repair session reads it with the SPEF of each corner. The
resizer may change only the new cells, every cell on their nets and the gates of the paths
through them that miss setup in functional mode. Every other cell and net is held with
``dont_touch`` for the session. A net is open only when every pin on it is on a cell that may
change, because the resizer stops (RSZ-3006) when it buffers in front of a load that it may
not touch. Registers keep their masters, so the sinks of the clock tree stay as they were.

The stage takes out the fill and decaps, then repairs slew, capacitance, setup to a margin
of 0.1 ns and hold in functional mode at every corner. A resized cell keeps its extracted
wires during the repair, while a net that gains a buffer has no wire until it is routed
(EST-0027), so sizing is judged on extracted parasitics and buffering is not. The new and
resized cells are then legalized with every other cell locked, in a window of 60 um that
doubles up to 240 um where a crowded instance leaves no site. The nets whose pins changed or
moved, and the nets whose met1 or li1 wires cross a changed cell, lose their wires and are
routed again with as many router passes as the ECO stage ran. The rows are filled again,
and the stage writes ``final.odb`` and streams the GDS. Cells that the repair adds share the
limit of 200 with those of the ECO stage, and ``scripts/count_eco.tcl`` counts the repaired
database against the base.

Shift mode is timed in the repair session but not repaired, because the resizer stops with
ORD-2018 on its next command once the timer has been cleared for a second mode. The paths
through the new cells have the same hold in both modes, and the setup of shift mode has
over 30 ns of slack on them. ``flow/eco_timing.tcl`` reports the patched and the repaired
database alike, with the worst setup and hold slack of each corner and mode over all paths
and through the new cells.

The base design must leave the rounding its time. From the square registers of each
instance to the index and table address registers that they feed, the worst setup slack at
ss in functional mode must be at least the delay that the rounding puts after the adder.
``make eco-room STAGE=placed`` (or any later stage) checks this with
``scripts/eco_room.tcl``, which reads the stage with its slow-corner SPEF where the stage
has one and with parasitics estimated from placement otherwise. The delay is that of the
longest series of new cells that the stage script builds behind an adder output, timed at ss
on cells that the check adds to its own copy of the database in memory. There are three
such series:

.. list-table::
   :header-rows: 1

   * - series
     - cells, in order
   * - ones
     - ``and4_1`` (ones of ``t[0]`` to ``t[3]``), ``and3_1`` (``c[5]``), ``and3_1`` (``c[7]``), ``a21o_4`` (clamp)
   * - round
     - ``xor2_1`` (``r``), ``and3_1`` (``c[5]``), ``and3_1`` (``c[7]``), ``a21o_4`` (clamp)
   * - sum
     - ``xor2_1`` (flip), ``a21o_4`` (clamp)

Each series is driven by the net at the data pin of the instance's worst endpoint. Each cell
carries the input pins that the ECO stage connects to its output, and the clamp carries the
load of that net. Wires between the new cells are left out, so the figure is the least that
the rounding adds. Where the new cells are legalized far apart it adds more. In run 18's
ECO revision, the new cells on the worst path of ``u_lms.g_pol[0].u_index`` took 4.49 ns
against 2.20 ns from the check, with 0.09 to 0.15 pF on their outputs.

Closure after release 1.0
-------------------------

Release 1.0 left every routed class open, because no detailed route was carried to its
end and nothing repaired the netlist between global and detailed routing. The flow now
works as follows. The figures come from run 14's databases, read again in run 15.

Modes
~~~~~

Each mode is read alone. OpenSTA adds what ``read_sdc`` reads to what it already holds, so
shift mode read over the functional constraints kept the functional bound on the reset
ports. On run 14's clock-tree database at ss, shift mode gives +6.915 ns of setup slack on
its own constraints and -11.674 ns when read after the functional ones. The flow clears the
timer between modes and reloads the parasitics. Shift hold is repaired on its own
constraints in the clock-tree stage and after routing.

Extraction and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts ss with the kit's max rules, tt with the nominal rules and ff with the
min rules. The flow now extracts each corner with the same rules. The estimates before
routing scale the platform's layer values to each corner's rules, by the ratio of totals
over run 14's routed base (47,703 nets).

.. list-table::
   :header-rows: 1

   * - Rules
     - Total resistance
     - Total capacitance
     - Scale of R and C
   * - platform
     - 4.881 Mohm
     - 549.1 pF
     - 1, 1
   * - kit max (ss)
     - 5.735 Mohm
     - 574.9 pF
     - 1.175, 1.047
   * - kit nominal (tt)
     - 4.927 Mohm
     - 524.2 pF
     - 1.009, 0.955
   * - kit min (ff)
     - 4.357 Mohm
     - 461.2 pF
     - 0.893, 0.840

With the scaled estimates the clock-tree database of run 14 reads -0.221 ns of setup at ss
where it read -0.086 ns, and +0.047 ns of hold at ff.

Extraction encodes every wire of the database again and drops the detailed router's patches
(run 18: 5,580 patches in ``routed.odb``, of which 3,224 on met3, and none in
``repaired.odb``). Each extraction therefore runs in a session of its own, which reads a
written database and writes one SPEF for each corner. The stage after routing reads the
routed SPEF, the repaired and the ECO databases are extracted after they are written, and the
timing reports of both revisions read those files. No session that writes a database
extracts. The stage after routing also renames every net that shares its name with an
instance before it writes its database, because a SPEF reader takes such a net's nodes for
pins of the instance and drops them (700 clock nets in run 18).

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage routes the worst 10% of nets by slack first, reports the clock tree
and the 20 worst paths of each mode, and then repairs slew, capacitance, fanout and setup on
global-route parasitics, with setup repair bounded to ten passes, removes buffer chains,
legalizes the changed cells alone and routes globally again. The global router does not
follow each edit: with it, ``repair_design`` made no progress in 16 minutes on run 07 and in
11 minutes on run 14's database, and stopped with GRT-0232 on run 15's. Without it, new and
changed nets have no route while the repair runs (EST-0026), so some drivers are sized on
too little wire: in run 16 (attempt A) the worst path after the repair ran through a
``buf_1`` that the next global route gave 0.147 pF and a 2.7 ns slew. A second round of
repair on the new routes (``repair_rounds``) changed about 13,000 cells again and doubled the
overflow (4,421 to 8,669 cells in attempt D), so the stage runs one round. What it leaves goes
to the repair after routing. Setup at ss after the repair stood at -3.15 to -7.81 ns in run
16's attempts, against the goal of about 0.6 ns; the worst paths start at the tables'
forwarding select ``forward_q``, which drives 32 multiplexers.

Table read registers
~~~~~~~~~~~~~~~~~~~~

The read data of each table leave the macro after the falling edge. Global placement put
each read-data register at the outer end of its channel, beside the read pins, so its
output carried some 350 um of wire to the multiplier in the multiply cycle (run 15: -5.45
ns on global routes, 0.39 pF, 5.7 ns slew). The scan-chain stage now moves each of the 96
registers to the centroid of its loads (146 um on average in run 16) and puts a ``buf_4``
where it stood, before the chains are ordered. The half period then carries that wire: in
run 16's attempt B its worst path at ss on global-route parasitics has +1.922 ns of slack
(``u_table_v0`` bit 1). The macro pin still drives the wire through the edge gap to the
buffer (55 fF on that bit after the repair, against 27.6 fF).

Global-route capacity over the rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins, rails and the pin access of dense rows take met1 and part of met2 in the logic; the
side channels, the tables' edge gaps and the channel mouths hold no rows. The global router
now holds back 50% of met1 and 35% of met2 over each block of rows, inset by one
global-routing cell (6.9 um, because a region adjustment on a cell that a macro's obstruction
has already emptied wraps round to 65,533 tracks, GRT-0113 and GRT-0114), and nothing
elsewhere. Run 16 compared it with the holdback of 0.2 and 0.1 everywhere:

.. list-table::
   :header-rows: 1

   * - figure
     - 0.2 and 0.1 everywhere (A)
     - over the rows, 10% on met3 too (B)
   * - overflowing cells before and after the repair
     - 512, 766
     - 3,043, 4,505
   * - global-route wire before and after the repair
     - 3.52 m, 3.61 m
     - 4.09 m, 4.14 m
   * - setup at ss after the repair
     - -3.147 ns
     - -4.235 ns
   * - router's count after passes 0, 1, 2 and 3
     - 68,009, 54,250, 50,705, 32,214 at 90% of pass 3 (stopped)
     - 56,734, 35,490, 32,371, 17,560

The detailed router realizes the capacity that the holdback over the rows offers, and the
route fell about twice as fast. Holding back 10% of met3 as well, which pins do not use, was
most of the overflow: on B's placement it fell from 3,043 to 1,793 without it (attempt E), so
met3 is not held back. The overflow that is left goes across the middle tables on met1 and
met2, where the macros' obstruction forbids it: B's route after ten passes kept 1,031 shorts
with a macro among its 8,353 markers (runs/r16_routing_attempts.rst).

Cell padding
~~~~~~~~~~~~

``place_padding`` and ``cell_padding`` pad every cell in global placement and in the
legalizations before global routing. One site of each (run 16, attempt C) spread no bin: the
placed bins were no more even (90th percentile 71.5% against 69.4%), the placed wire rose by
5% and the first global route overflowed in 5,728 cells against 3,043. Both are 0. The
legalization of repaired cells never pads the locked cells round them, since with them padded
new buffers found room only far away (5,728 to 14,500 overflowing cells in one round).

Clock tree on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 16's global routes the latest clk_dsp flop arrives 0.37 ns later than on placement
estimates (attempt A: 3.314 to 3.686 ns at ss with the derates), close to the routed 3.706
ns of run 14. Balancing the tree again on global routes ran in attempt C: skew fell
from 2.547 to 0.438 ns on the incremental routes it was measured on, grew to 1.077 ns once
everything was routed again, and the latest sink stayed near 4.8 ns, because the holdback over
the rows moves signal wire onto met3 and met4, where the clock runs, and the top nets of the
free branch (one buffer at the pin driving four over a quarter of the die) detour with it.
The stage then stopped with EST-0104 at the first repair, so the step is not in the flow.
Insertion and skew stay open: a tree whose top nets are short (a trunk to the centre, then
buffers at the quadrants) and a clock layer kept free of the moved signal wire are the next
steps.

Detailed routing
~~~~~~~~~~~~~~~~

The router runs in one call, to zero markers or to its budget of 13 passes
(``route_passes``), whichever comes first, and the stage (``routed_first``) then writes its
database. A stage of its own (``routed_finish``, ``flow/route_finish.tcl``) goes on from those
wires while markers remain, for up to 20 passes (``finish_passes``). Antenna repair follows in
up to three rounds, each in a session of its own (``flow/route_antenna.tcl``), whose last
database is the ``routed`` stage. In a session that reads a routed database again, the router's
first call goes on from its wires, but it stops with DRT-1231 (a pin without access point) on a
net that no edit touched until that net's wires are taken off, and a second call in the same
session began as a route from the start (run 22), so the stages that route a database with
wires list such pins, end with status 3, and are run again by make
(``detailed_route_again``). On trial exit2's route (run 22) rerouting the nets of the markers
and their neighbours, and moving or mirroring the cells under them, made more markers than it
took away; going on with the wires as they were took the 38 markers to 3.
The stages after routing are split the same way: ``flow/postroute.tcl`` mends the clock trees
and the chain ends on the routed parasitics (``flow/mend_clock.tcl``) and routes the changed
nets (``postrouted``), ``flow/mend_hold.tcl`` puts delay cells in front of the pins that miss
hold on that stage's extraction and routes them (``held``), antenna rounds follow in sessions
of their own (``repaired_antenna``), and ``flow/fill.tcl`` fills the rows (``repaired``). A
route counts as converged only at zero markers, in the routed, post-route and ECO stages alike.
The 13 passes of run 17 took 3 hours at seven threads, the last three 17 to 32 minutes each
because few of the router's windows are left to run side by side. Run 14 spent about 2 hours
of ``make signoff`` outside the base route, so the route, the rest of the base revision and
the ECO revision fit in six hours. The budget is a
pass count rather than a time, so that a route repeats at a pinned thread count and a route
that ends with markers still leaves a database for the later stages and the ECO. A time
limit of 360 minutes (``FLOW_ROUTE_LIMIT``) only stops a route that hangs, and fails the
stage. The markers of every pass are written to ``reports/route_first_drc.rpt-*`` and
``reports/route_finish_drc.rpt-*``, which
``scripts/marker_map.tcl`` counts by type, layer and place and ``scripts/marker_picture.py``
draws. Antenna repair and repair after routing run on a route with at most 100 markers
(``repair_marker_limit``), whose reroutes are bounded by ``finish_passes``; the ECO's clash
rounds run only on a converged route.

Run 16's attempts ran under the time budget of 150 minutes that came before the pass count.

No route of run 16 converged. Attempt B fell from 56,734 to 8,353 markers over ten passes and
was stopped by the budget; its passes after the fourth took off 5 to 10% each. Attempt E, the
flow as it stands, fell faster (51,850 to 6,246 over ten passes) and was stopped by the
budget as well.
What was left lies where the east vertical channels open into the centre beside the middle
tables, and across those tables on met1 and met2 (above).

Run 17 placed in the routability mode with the north channels thinned as well (attempt J).
The first global route overflowed in 999 cells against 1,793, setup on global routes before
the repair was -5.6 ns against -16.3 ns, and the route fell to 1,805 markers after its 13
passes, against 6,246 after ten. Ten more passes on that route left 1,688, so the route is
bound by the inner mouths of the vertical channels beside the middle tables, where 1,462 of
the markers lie (735 at the south-west one), and not by its pass count. Rows in the side
channels and hard blockages in front of the mouths were tried at global routing and made the
overflow worse, so neither is in the flow. The next attempt has to take wiring demand out of
the mouths themselves: fewer nets between the vertical channels and the centre (about 290
cross each of the busiest mouths, 106 um wide), or a netlist whose datapath needs less wire.

Detours
~~~~~~~

Routed length was compared with each net's span on run 14's routed base.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Extra wire
   * - over 1.5 times their span and 100 um longer
     - 549
     - 194.2 mm
   * - over 2 times their span and 100 um longer
     - 183
     - 111.5 mm
   * - over 3 times their span and 100 um longer
     - 41
     - 42.7 mm
   * - with over 50 um of wire in the edge gaps
     - 198
     - 69.6 mm in the gaps

The longest detours are the capture write-data nets of the south-west and south-east
captures (``u_cap_fb_h.din0_q[22]``: 398 um of span, 2,013 um of wire, 1,115 um of it in the
edge gaps) and the read-data nets of ``u_table_h1``. Total wire is 2.67 m against a span sum
of 2.21 m. ``scripts/detour_report.tcl`` gives these figures for any routed database.
