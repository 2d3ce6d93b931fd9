Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked
concrete cases through it. A second reading of the plan and the requirements added four
cases about resets and captures. The size and floorplan that the first routing trials
changed were read again in the same way, against the requirements and the changed plan
only (the L rows), and so was the revision that the first full pass called for, with the
specification and the run records as well (the V rows). Each row gives the failing case,
its severity, the fix now in the plan and the interface specification, and the testbench
run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A capture read during a pass in auto mode waited for the pass, then for the next
       capture, and so on, so the register port starved.
     - serious
     - Every access has a bounded wait (the access table of the specification). Capture
       reads during a pass use the idle read-write port, table reads during a table pass
       take the next free cycle, disturbing writes are not done and flag
       ``access_error``, and auto mode starts no capture while a capture access waits.
     - ``auto``, ``tap_pass``, ``table_pass``, ``capture``: accesses to every resource
       in auto mode and during each kind of pass, each timed against its bound
   * - R2
     - A ``clk_dsp`` reset cleared the acknowledge level and the read data while the
       ``clk_reg`` synchronizer already held the acknowledge, so a read completed with
       zero data. The mirror case cleared the held fields during sampling.
     - serious
     - Held request fields and read data have no reset and load only through the
       handshake. The front end sees the ``clk_dsp`` reset state through its own
       synchronizer and accepts an acknowledge only after seeing it low after release.
     - ``reset_phase``: each reset alone at every phase of a read and a write;
       ``reset_dsp``, ``reset_reg``
   * - R3
     - At 430,000 um² of cells the west column of the ring did not fit, and side tables
       turned 90 degrees lost their via4 to the met5 straps.
     - serious
     - No macro is rotated. The plan states the minimum core for the ring and a fallback
       ring. The floorplan sizes the core to the larger of the utilization target and
       the ring.
     - floorplan check in CI: macro orientation, column height and channel widths
       against the outline
   * - R4
     - The central region could not hold all the logic at the planned density.
     - serious
     - Logic is budgeted by region (datapath in the centre, engine and capture control in
       the channels beside their memories), with soft blockages only at channel mouths
       and low density around the ``xpic_index`` instances.
     - floorplan check in CI: density by region; global-route overflow after placement
   * - R5
     - The sizing rule could choose one tap, where the table read-modify-write had no
       spare port cycle.
     - moderate
     - The read-modify-write takes a two-cycle slot per pair with forwarding, so one to
       three taps are supported.
     - the testbench at ``TAPS`` = 1, 2 and 3 (``make bench-taps``)
   * - R6
     - A table pass rebuilt u with coefficients that a tap pass had moved since the
       capture, and a capture taken with the predistorter bypassed pushed the same
       entries on every pass.
     - moderate
     - The trigger saves the coefficients and ``dpd_enable``, the table pass uses the
       saved set, and a stale or bypassed capture is refused with ``pass_error``.
     - ``table_pass``: a manual tap pass then a table pass on one capture, a bypassed
       capture, a stale capture
   * - R7
     - Table updates below half an LSB were lost, and a plain shift biased them.
     - moderate
     - Shifted products are rounded to nearest, and four guard bits per part are kept in
       byte 3 of each table word.
     - ``table_pass``: small errors, every entry bit-exact against the model
   * - R8
     - A tap write was undone by the next tap pass, and rounding a full-scale
       accumulator wrapped to -128.
     - moderate
     - A tap write loads the accumulator with the fraction cleared, the rounded value
       saturates, and an aborted tap pass reloads the accumulators.
     - ``tap_pass``: a tap write then a pass, full-scale accumulators, an abort mid-pass
   * - R9
     - Port to port the latency is ten cycles, not nine.
     - moderate
     - Latency is counted port to port, leaving two spare stages of the twelve.
     - ``workload``: ``FIGURE latency_cycles``, held to 12 by the sign-off goal
   * - R10
     - No kit cell meets the macros' 40 ps input slew limit at the slow corner.
     - moderate
     - A register at each pin group, a run-time Liberty copy without the limit, a
       reachable limit in the constraints, and the pins listed with that reason in the
       sign-off configuration.
     - the electrical check of the sign-off run
   * - R11
     - A ``clk_dsp`` reset during a table write could write a partial word.
     - moderate
     - Enable and strobe registers at the macro pins reset synchronously, and the reset
       asserts on a clock edge.
     - ``reset_dsp``: ``rst_dsp_n`` during a table pass and a register table write, every
       entry checked afterwards
   * - R12
     - The pass busy count exceeds 512 x (``TAPS`` + 1) by the pipeline tail.
     - minor
     - The specification gives the slot cycles and a tail of at most 16 separately.
     - ``workload``: ``FIGURE adapt_pass_cycles``, held by the sign-off goal
   * - R13
     - The cell limit of the sign-off configuration is twice the planned size.
     - minor
     - None. The limit is a ceiling. The plan keeps the estimate and the runs record the
       measured count.
     - runs table

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A control read is pending when ``clk_dsp`` alone is reset. The access completes
       37.5 ns after release, and a ``clk_reg`` edge that sees both "released" and
       "acknowledge high" at once had never seen the acknowledge low, so the front end
       ignored it and both sides waited forever.
     - serious
     - The front end drops its request level while it sees ``clk_dsp`` in reset, and
       takes the request again only after seeing the domain running and the
       acknowledge low.
     - ``reset_phase``: a ``clk_dsp`` reset during a pending control read, swept across
       the ``clk_reg`` phase
   * - S2
     - After a ``clk_reg`` reset, a capture read that ``clk_dsp`` was still waiting on
       acknowledged the next request, a table write, which was then lost.
     - serious
     - The ``clk_dsp`` side records a fall of the request level during an access,
       completes that access without an acknowledge, and then takes the high level as a
       new request with freshly sampled fields.
     - ``reset_reg``: the capture read at ``FB_DELAY`` = 200, a ``clk_reg`` reset, then a
       table write read back
   * - S3
     - An asynchronous reset edge just before a clock edge cleared the address and data
       registers of a pending table write while its strobe stayed active, so entry 0
       was overwritten.
     - serious
     - Both reset synchronizers assert as well as release on a clock edge, the macro
       strobes reset synchronously, and the address and data registers have no reset.
     - ``reset_dsp``: resets during table writes with every entry checked
   * - S4
     - Changing ``dpd_enable`` or ``FB_DELAY`` during a capture left a capture marked
       valid whose pairs were taken with the wrong setting or misaligned.
     - moderate
     - The trigger saves ``FB_DELAY``, and a change of ``dpd_enable`` during the capture
       marks it stale.
     - ``capture``: both changes during a capture

Floorplan after the routing trials
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At 75,483 cells from the delay-only mapping, global routing overflowed 61,842
       gcells. Each side channel held 2,200 to 2,800 cells whose 418 to 574 nets had to
       leave through about 190 tracks at its open end.
     - serious
     - Mapping to an 8 ns target with area recovery (44,111 cells). Side channels and
       edge gaps are kept for routing, and ``table_h1`` and ``table_v0`` turn their
       read-write data pins to the centre.
     - runs 05 and 06: global routing overflow after placement
   * - L2
     - The lower west side channel must carry 83 nets of ``table_h0``, 51 of
       ``cap_fb_h`` and the modulator pins, against 132 to 171 horizontal tracks.
     - serious
     - The modulator and DAC pins are split over both side channels of their edge, one
       polarization in each.
     - run 06: overflow after 10 iterations of global routing fell from 2,321 to 1,311
   * - L3
     - The plan said both ports of each capture face a channel. The 32 read data pins of
       every capture face the north or south edge gap.
     - moderate
     - The plan is corrected. The read data leave the macro after the falling edge and
       have about 4.5 ns to spare at placement, which covers the way round.
     - setup slack of the ``dout1`` paths in the sign-off run
   * - L4
     - Snapping macro tops to 0.8 um above a multiple of 6.9 um shifts the pins against
       the 0.68 um met3 tracks by up to 0.33 um, and costs a side channel up to 6.9 um.
     - moderate
     - None. The SRAM pins were reached by the router at this offset and overflowed at
       others, and the side channels stay 55 um or more.
     - routing check of the sign-off run (pin access, opens)
   * - L5
     - The plan gave one channel width, but the vertical channels take the spare width of
       the rows and are 96.6 um wide. With 55 um channels the density budgets could not
       hold the cells.
     - moderate
     - The plan states both widths.
     - floorplan check: channel widths and density by region
   * - L6
     - The plan cited a run that ``runs/`` did not record, and its density figure could be
       read as run 05's.
     - moderate
     - Run 06 is recorded with its own figures.
     - ``runs/r06_netlist_and_floorplan``
   * - L7
     - 34 pins of each middle table face the core edge, not 32 (``clk1`` and one address
       bit besides the read data).
     - minor
     - The plan is corrected.
     - none needed
   * - L8
     - Soft blockages keep global placement out, but repair and the clock tree can still
       put buffers under them.
     - minor
     - None. The floorplan check reports the density of each side channel.
     - floorplan check: density by region
   * - L9
     - The room left for the ECO near the ``xpic_index`` instances could not be checked
       from the plan.
     - minor
     - The plan gives the ECO's area, and the floorplan check prints the free row area
       round each instance.
     - floorplan check: density near each index instance
   * - L10
     - The reason for one tap rested on figures of the abandoned mapping, and "without
       taps" could be read as filter taps.
     - minor
     - The plan names the mapping that the figures come from and says tap cells.
     - none needed

Revision after the first full pass
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With single-ported captures, a table pass read each capture twice per slot, for the
       pair and again for its error five cycles later. At one tap the two reads fill every
       cycle of the port, so a register read of a capture word issued in cycle 4 of a
       table pass waited until about cycle 1,024, against the 8 cycles of "at once".
     - serious
     - The engine reads each capture once per slot and carries the error ``fb - ref`` to
       its error stage in registers (156 at one tap, 104 at two or three). A pass read
       takes the port before a register access, which then waits one cycle at most.
     - ``table_pass`` and ``tap_pass`` at ``TAPS`` = 1, 2 and 3 (``make bench-taps``):
       table entries bit-exact against the model. ``capture_port`` at ``TAPS`` = 1, 2 and
       3: capture reads during tap and table passes, and at the start of auto-mode passes
       under register traffic, each within the access bound. ``engine_reset``: aborts and
       clk_dsp resets while a pass reads a capture.
   * - V2
     - The 60% density target was out of reach: 434,651 um2 after scan is already 64% of the
       679,553 um2 of logic rows in run 10, before any overhead.
     - serious
     - The plan states the 63 to 66% that revision 2 reaches, holds every 100 um bin within
       5 points of its region's mean, and sets the region budgets from the routed trial.
     - The floorplan check (``density`` and ``evenness`` items) on the run 11 placement
   * - V3
     - The routing gate rested on global-route settings that had never led to a converging
       detailed route.
     - moderate
     - The adjustments and congestion iterations were set by global-route trials on the
       run 11 placement (1,001 overflowing gcells at 0.2/0.1 with ten iterations, against
       6,992 at 0.3/0.2/0.05 with thirty), and detailed routing goes on past five passes
       only below 5,000 markers.
     - Run 11 and its record
   * - V4
     - With the captures' clk1 tied low, the own clock-tree check counted sixteen macro clock
       pins and would report four as unreached.
     - moderate
     - The check reports a macro clock pin held by a tie cell or a supply as tied, requires
       the twelve clocked pins, and still fails on an untied pin that the clock misses.
     - ``scripts/test_own_checks.sh``: ``clock_tree_long_branch`` (with a tied clk1) and
       ``clock_tree_unreached`` both fail as required
   * - V5
     - The captures' tied pins lie on three edges: north, east and two address bits on the
       south among the read-write pins (R0).
     - minor
     - The captures are turned MY, R0, R180 and MX in the north-west, north-east, south-west
       and south-east corners, so that the north and east edges face the core edges, and
       those gaps close to 10 um.
     - The floorplan check (``macro`` and ``edge gap`` items); ``make check-floorplan-bad``
       fails on a capture in its old orientation
   * - V6
     - Pin registers placed at the macro edges conflicted with routing-only gaps.
     - minor
     - Hard blockages keep the side channels, the tables' edge gaps and the channel mouths
       free of cells, so the pin registers stand at the nearest channel mouth. Only the
       captures' edge gaps stay soft, for their tie cells.
     - The floorplan check (``routing areas`` and ``pin registers`` items) and the worst
       read paths of run 11

Closure after release 1.0
-------------------------

Revision 3 of the plan was read by one reader against the requirements, the whole plan, the
flow scripts and the run records, with the figures of run 14's rebuilt database (the W rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The route had no time bound, and the post-route and ECO stages counted a route below
       5,000 markers as converged.
     - serious
     - One call to the router, to zero markers or to a budget of 13 passes
       (``route_passes``), after which the stage writes its database; a route converges
       only at zero markers in every stage; a route that ends at the budget has its markers
       read by type, layer and place (``scripts/marker_map.tcl``).
     - Run 16: attempts B, D and E routed to the budget; run 17: attempt J to 13 passes
       (1,805 markers), its database taken on to sign-off; markers of every pass in the
       records; none converged
   * - W2
     - Repair after global routing repeated a step that stalled in run 07.
     - serious
     - The repair runs without the global router following its edits, with setup repair
       bounded to ten passes, then legalizes the changed cells and routes globally again. A
       second round on the new routes doubled the overflow and is not used.
     - Run 16: slack, misses and overflow before and after in the record; setup after the
       repair -3.15 to -7.81 ns against the goal of about 0.6 ns. Open.
   * - W3
     - Wider clock spacing alone cannot meet 3.5 ns of insertion and 0.6 ns of skew at ss.
     - serious
     - Balancing again on global routes was built (pads out, arrivals measured on the
       tree's global routes, early subtrees padded again) and is not in the flow.
     - Run 16 attempt C: skew 2.547 to 0.438 ns on the incremental routes, 1.077 ns once
       routed again, insertion near 4.8 ns, because the holdback over the rows moves signal
       wire onto the clock's met3 and met4; the stage then stopped with EST-0104. Open.
   * - W4
     - Moving the table read-data registers puts some 350 um of wire on each macro output,
       which drives at most 27.6 fF.
     - moderate
     - A ``buf_4`` stands where the register stood, beside the read pins, and the register
       moves to its loads.
     - Run 16 attempt B: the half-period paths' worst slack at ss on global-route parasitics
       is +1.922 ns. The macro pin still drives the wire through the edge gap to that buffer
       (55 fF on ``u_table_v0`` bit 1 after repair); sign-off's electrical check on a routed
       result was not run.
   * - W5
     - The two new repair steps add cells beside the index logic, whose whitespace the ECO
       needs, and one ECO diode of run 14 went 663.5 um from its pin.
     - moderate
     - Every legalization pads the index logic by two sites on each side. The ECO stage
       takes the fill out as far as its window before it gives up a cell, builds the
       rounding bit from two ``xor2_1`` where the ``xor3_2`` found no 20 free sites, and
       puts each diode on the free sites within 10 um of its gate pin, which the cell count
       check holds.
     - Run 18: density beside the four index instances 55.9 to 80.9% against 55%, open;
       the ECO placed its 140 cells with none moved. In the trial on run 17's route, 22
       diodes stood 1.8 to 6.6 um from their pins; in run 18 the stage put in none, since
       the base route did not converge.

Revision 4: a centre that routes
--------------------------------

Revision 4 of the plan was read against the requirements, the plan and the kit's SRAM LEF
before any run (the X rows).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Emptying the vertical channels would put the centre and band at about 80%.
     - serious
     - Every region is held to a table of its cells against its rows, and the floorplan
       check judges the density of each unit region.
     - Run 19: the region tables of trials A to C2 in the plan, "Region plans". Trial A
       filled each channel and patch to 58 to 62% with a whole multiply and overflowed the
       channels themselves. Run 20: each wide channel is a partition region at 57 to 63% at
       global placement (the plan, "Placement"), and the floorplan check's region items judge
       it; both regions fail its evenness rule (15 and 19 points against 5). Run 21: with each
       region cut to its rows the south channel's bins differ by 5.5 points and the north
       region holds 66.2% after repair against 66% (trial exit2). Open.
   * - X2
     - Pin registers within one channel width of their pins is impossible for read data.
     - serious
     - Read-data registers stay at their loads with a buffer beside each macro output.
     - The floorplan check's ``pin registers`` item (farthest distances) on each trial.
       The excess over the nearest reachable row is not measured yet.
   * - X3
     - A 55 um north-west channel cannot carry its own nets.
     - moderate
     - The channels keep 106.3 um in run 19; in run 20 the middle tables moved along their
       edge, so that the north-west channel is 192.7 um and takes every north pin (101), and
       the mouth census counts its own nets.
     - Census of run 18: 229 nets across the north-west mouth, 61 of them macro pin nets.
       Run 20, trial S2: 362 nets across the 192.7 um mouth against 355. Run 21, with the
       region cut to its rows: 254 (census) and 260 (floorplan check). Closed for the
       census. Trial exit's detailed route left 371 markers beyond this mouth, exit2's none.
   * - X4
     - Turning a middle table overloads its gap and the busiest mouth.
     - moderate
     - No middle table was turned. The east table was mirrored (MX), which keeps its
       read-write port on a side channel, and in run 20 the north table was mirrored (MY),
       which keeps its read-write port towards the centre and puts its read control on the
       wide channel.
     - Run 19, trials A and A2: 42,205 and 37,045 overflowing cells on the first global
       route. Run 20: the gaps beside the moved tables carry 35 to 37 nets against 36 and 38.
   * - X5
     - Writing before extracting does not keep the router's patches where repair follows.
     - moderate
     - Extraction runs in sessions of its own (``flow/extract.tcl``) that read a written
       database and write only SPEF; the repair and timing sessions read the SPEF.
     - Run 18's route taken through the new stages: sign-off's routing check 3,837 to 1,860
       faults and DRC 2,373 to 387 markers, with no met3 minimum-area fault left (1,983
       before); the ECO revision 90 to none. The repaired timing now equals sign-off's
       (-4.667 against -4.67 ns), since the nets that shared an instance's name lost their
       parasitics before.

Findings left open
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - item
     - finding
     - evidence
   * - mutant ``u_lms.done`` never reset
     - The flag is high for the one cycle after a pass finishes. With the mutant, a clk_dsp
       reset that enters in that cycle leaves it high until the next engine clock edge,
       which loads it from ``finishing``, low because ``busy`` is already in reset. Every
       load of the flag is held in the same reset, and a reset lasts at least three cycles,
       so no port shows the difference and no test can catch the mutant. It is a listed
       weakness of the testbench.
     - ``engine_reset`` resets the domain at ten edges round the end of a tap pass, one of
       which enters reset with the flag high (seen on a copy with the mutant), and reads
       STATUS first after release. The mutant survives.
   * - aborted table pass with register reads of the captures
     - The specification writes the pair in flight whole or not at all, and the RTL does.
       The miss was in the testbench. It wrote a capture word just after the abort and put
       it into its capture model before replaying the aborted pass, so the replay used a
       word that the pass never read. The model is now updated after the check. The check
       still assumes that the capture model holds what the pass read, so a test that writes
       a capture word between a pass and its check must do the same.
     - At two taps (default seed) the abort came at pair 202, the tables held pairs 0 to 196
       whole, and the word written afterwards was word 122 of the vertical reference. The
       best replay before the change was 197 pairs with 6 words wrong, all in entries that
       pairs 122 to 124 update. After it, ``engine_reset`` passes with seeds 1 to 12 at one,
       two and three taps, and ``make bench-taps`` passes.
   * - same-cycle write and read of one word
     - The kit's SRAM model returns the old word when one port writes and the other reads
       the same address in one cycle, where the macro's result is undefined, so the tables'
       forwarding was never shown against the real behaviour.
     - ``make bench`` also runs every test with a model that returns unknown data in that
       case (874 such cycles in ``auto``). With the forwarding removed
       (``tests/faults/table_forward_off.patch``) ``datapath``, ``auto`` and
       ``capture_port`` fail under that model and pass under the kit's.
