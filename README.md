# xpic_tx

`xpic_tx` is the transmit datapath of a dual-polarization microwave backhaul modem. It
precancels cross-polarization leakage with a 2x2 complex filter, predistorts each
polarization with two gain tables, and adapts taps and tables from a joint capture of the
modulator and observation receiver samples. It is built flat in sky130hd at 80 MHz with
eight of the kit's OpenRAM macros, and is taken to sign-off with the project's own Yosys
and OpenROAD Tcl flow. Two revisions are delivered: the base revision, which truncates the
gain-table index, and the ECO revision, which rounds it.

![Routed xpic_tx of release 1.1: the macro ring, the datapath in the centre and the engine in the vertical channels](runs/xpic_tx_routed.png)

**Release 1.1, not signed off.** Release 1.1 is commit df0835e. Both revisions went through
`make signoff` in run 18, from a clone of the repository with an empty build folder, and
`make handoff` built the views of both and passed their check (`runs/r18_release.rst`).
Neither revision is signed off. Each ends SIGNOFF OPEN with 22 checks passing, the ECO
revision with the frozen check in place of the fault check, and every miss is in
`signoff/pending` with its figure. Release 1.0 (commit 505446b, run 14, `runs/r14_release.rst`)
was not signed off either.

What passes in both: function and the testbench at one, two and three taps, coverage and
mutants, equivalence (for the ECO, its netlist against the patched RTL), the RTL check,
crossings, constraints, placement, macros, power grid, power and IR drop, gate-level
simulation, scan shift and the reset check. The ECO revision also passes the frozen check
against the base revision and its cell count. What is open in both: the detailed route
ends at its budget of 13 passes with 1,941 markers, at the inner mouths of the vertical
channels beside the middle tables, so routing, antennas, DRC and LVS are open, and with no
repair after an unconverged route so are setup slack, hold at the fast corner, slew,
capacitance, clock slew, the clock tree's insertion and skew at the slow corner, and the
floorplan's density budgets.

## Targets and results

Figures come from run 18 at commit df0835e (`runs/r18_release.rst`, `runs/signoff.csv`).
Slack is on extracted parasitics, one corner at a time.

| target | specification | base revision | ECO revision | state |
|---|---|---|---|---|
| clk_dsp period at ss_100C_1v60 | 12.5 ns | setup -4.67 ns, 403 of 10,350 endpoints (332 ns in all); scan_out[6] -0.31 ns against its output budget | -4.72 ns, 481 endpoints (467 ns in all); the paths through the new cells miss by up to 3.15 ns (at `u_lms.index_prev[0][0]`, in the ECO stage's own timing), unrepaired; scan_out[6] -0.31 ns | open |
| hold at every corner | 0 ns or better | +0.141 ns at ss, +0.024 ns at tt, -0.012 ns at ff on one endpoint | +0.131 ns at ss, +0.019 ns at tt, -0.016 ns at ff on one endpoint | open |
| latency, modulator to DAC | at most 12 cycles | 10 cycles | 10 cycles | met |
| throughput | one sample per polarization per cycle | 1,000 samples per 1,000 cycles | the same | met |
| adaptation pass | 512 x (TAPS + 1) cycles plus at most 16 | 1,039 at one tap (tail 15) | the same | met |
| cells | about 40,000 estimated | 44,514 after synthesis; 48,318 placed and routed, 493,598 um² | 44,741 after synthesis of the patched RTL; 48,458 placed and routed, 494,867 um² | recorded |
| ECO size | at most 200 cells added and 500 moved | | 140 added, none moved, none removed or resized; 566 nets routed again by the stage, 3,363 nets with changed wires in sign-off's count | met |
| outline | 3:2, die area at most 2,975,304 um² | die 2103.58 x 1414.40 um, 2,975,304 um² | the same | met |
| global routing on met1 to met4 | no overflow | 999 overflowing cells at the first global route, 1,164 after the repair on global routes | the base's route | open |
| clk_dsp insertion, every corner | at most 3.5 ns | 3.776 ns at ss, 2.068 ns at tt | 3.785 ns at ss, 2.067 ns at tt | open |
| clk_dsp skew, every corner | within 0.6 ns | 0.644 ns at ss, 0.347 ns at tt, ff within | 0.653 ns at ss, 0.346 ns at tt, 0.216 ns at ff | open |
| detailed routing | clean | 1,941 router markers after the budget of 13 passes; 3,837 in sign-off's routing check; 789 nets over their antenna ratio | 1,981 router markers after seven passes on the base route; 1,907 in sign-off's routing check; 773 nets over their antenna ratio, 14 of them rerouted nets left without diodes | open |
| DRC and LVS | clean | DRC 2,373 markers (1,983 m3.6); LVS 48 shorts, 34 wires at a table's edge | DRC 429 markers (90 m3.6); LVS 59 shorts, 32 wires at a table's edge | open |
| slew, capacitance, clock slew | the Liberty and SDC limits; 150 ps on clock pins | 1,573 and 517 pins over at ss; clock slew 320 ps at tt | 1,577 and 520 pins over at ss; clock slew 321 ps at tt | open |
| power on the workload | | 97.6 mW, with the SRAMs' assumed 3 mW each | 97.7 mW | estimate |
| static IR drop | within 3% per rail | 0.35% VDD, 0.34% VSS | 0.35% VDD, 0.34% VSS | met |
| testbench, coverage, mutants | sign-off bars | pass; mutant 93 survives, listed in the design review | pass on the patched sources, the same survivor | met |
| testbench at one, two and three taps | every test | every run passes (`make bench-taps`) | every run passes on the patched sources (`make eco-bench-taps`) | met |
| scan chains | eight, seven on clk_dsp | 7 x 696 or 697 flops and 131 on clk_reg, shift simulated on the final netlist | the base's chains, shift simulated | met |
| floorplan check | the plan's budgets | nine items miss (`signoff/pending`): central density 68.6% against 66%, evenness, and the ECO whitespace round the four index instances (55.9 to 80.9% against 55%) | the base's placement | open |

**Revisions.** The base revision truncates the table index. The ECO revision (patch
`eco/xpic_index_round.patch`, stage `flow/eco.tcl`, configuration
`signoff/xpic_tx_eco.toml`) rounds it to nearest and clamps it at entry 255 in the four
index instances. It is a script on the routed database of the base revision that keeps
the macros, pins, power grid and clock tree. `doc/integration.rst` says what differs at
the ports and in the views.

**How the route stands.** Revision 3 of the plan (`doc/plan.rst`, "Closure after release
1.0") is in the flow: each mode read alone, each corner extracted with the kit's rules,
repair on global routes, the table read registers at their loads, global-route capacity
held back over the rows only, routability-driven placement with the vertical channels
thinned, and one detailed route to zero markers or a budget of 13 passes. No route has
converged. Run 16 (`runs/r16_routing_attempts.rst`) carried three attempts to a 150-minute
budget (best 6,246 markers after ten passes); run 17 (`runs/r17_routability.rst`) took the
first global route from 1,793 to 999 overflowing cells with the routability mode and routed
to 1,805 markers, and ten more passes on that route left 1,688. Run 18 repeated run 17's
flow at ten threads and ended at 1,941. What is left lies at the inner mouths of the
vertical channels beside the middle tables, where about 290 nets cross each of the busiest
106 um mouths into a centre at 69% cell density (`runs/r17_markers_j.png`).

**Since release 1.1 (main, not released).** The table above is release 1.1's, and no full
run has been made since. Main now extracts parasitics in sessions of their own that write
only SPEF (`flow/extract.tcl`). Taken through on run 18's route, this removed every met3
minimum-area fault (sign-off's routing check 3,837 to 1,860, DRC 2,373 to 387 markers) and
brought the flow's repaired timing to sign-off's figure (run 19, `runs/r19_regions.rst`).
Each scan chain ends on a flop near its `scan_out` port, and `scripts/eco_room.tcl`
measures the setup room that the rounding ECO needs at each index instance (all four short
on run 18's repaired database). Revision 4 of the plan (`doc/plan.rst`, "Mouth census",
"Table positions" and "Region plans") counted the nets across each channel mouth (229 to
379 on run 18's placement, against a budget of about 195). Three region plans missed the
gate before detailed routing by far (run 19). In run 20 (`runs/r20_wide_channels.rst`) the
middle tables moved beside a corner capture, which leaves one 192.7 um channel a row, and
each wide channel takes the part of the netlist with the fewest nets to the rest, cut by
TritonPart. The first global route fell from 7,858 overflowing cells (run 19's best plan)
and 999 (run 18) to 476, and setup after the repair on global routes from -4.10 (run 18) to
-3.23 ns, with clock skew 0.42 ns; the gate of 116 cells after the repair is still missed
(808). Its detailed route, the best plan carried towards its budget, stalled at 5,976
markers after ten passes, most at the north-west mouth, and was stopped (run 18: 1,941).
Run 21 (`runs/r21_side_exits.rst`) cut each partition region to its rows, which took the
north-west mouth from 362 to 254 crossing nets, took out the repeaters that legalization piled
at the ends of rowless channels, and keeps part of the rows beyond each channel's inner mouth
free during global placement. The global route then overflowed in 394 cells (542 after the
repair, setup -2.45 ns, clock skew 0.71 ns against 0.6), and the detailed route ended its 13
passes at 38 markers (run 18: 1,941), and the gate of 116 cells is still missed. Run 22
(`runs/r22_route_finish.rst`) split the route into stages that each route in a session of
their own: up to 20 more passes on the first route's wires took those 38 markers to 3 (one met1
short in a cell of the table read multiplexer), and antenna repair follows in rounds of their
own, as does the repair after routing. The first antenna round puts a diode in free sites
beside each violating gate and moves no cell (763 diodes for 886 pins on that route). That
route is not yet through repair after routing or sign-off; on its extracted parasitics before
any repair, setup at ss is -2.82 ns and clk_dsp skew 0.82 ns at ss (tt and ff pass).
The ECO stage now repairs the timing of the paths through its new cells in a session of its
own (on run 18's databases: -3.15 to -0.24 ns through the new cells, 140 cells added and 20
moved in all, `runs/r18b_eco_repair.rst`).
The README's figures and the release stay those of run 18 until a full
run replaces them.

**Run 23, the mended RTL (`runs/r23_mended_rtl.rst`).** The RTL changed to mend three races
(see RTL freeze below), and the testbench has a run for each (`abort_end`,
`reset_dsp_access`, `reset_reg_auto`), which fails before the mend and passes after it at
one, two and three taps on both revisions. The flow's own extraction now sets the kit's via
resistances, as sign-off does. A listed own check is open only when it ran to its end and
failed on listed items alone, at figures no worse than those in `signoff/pending`. The ECO
stage and its timing repair run the router once a session. On the mended netlist a partition
region's share is a ceiling: the north channel holds 66.6% of its rows after repair (66.2% in
run 21), and the global route overflows in 806 cells after repair, with setup at -2.33 ns on
global routes and clk_dsp skew 0.73 ns. The detailed route left 7 markers after its 13
passes and none after six more, and three antenna rounds took the nets over their ratio from
793 to 24 with no marker. On the routed stage's own extraction, setup at ss is -2.470 ns,
hold -0.025 ns and clk_dsp skew 0.778 ns at ss (tt and ff pass), and the rounding ECO has too
little room at all four indexes. The repair after routing is not through: its first run left
the wires of other nets over the cells it changed, and the router counted 149,727 markers
after its first pass; the second, which takes those wires off too (8,703 nets), had not
ended its incremental global route after 45 minutes. So run 23 has reached neither GDS nor
sign-off, and neither revision has been signed off again on the mended RTL.

**RTL freeze.** The RTL was frozen at commit 1a6d21f. It changed once after the freeze, at
commit f4362b8, to make the captures single-ported, because the routing reports of runs
09 and 10 showed the captures' read ports taking pins and tracks that the side channels
could not give. It changed a second time at commit 692f84f, after the ECO revision of
release 1.1, to mend three races that the interface specification does not allow: an abort
performed in the last cycle of a capture or pass completed it and still cleared
`capture_valid`, a register access that met a `clk_dsp` reset of three to five cycles was
performed twice after the release, and an auto capture could start while a capture read
waited behind an access left by a `clk_reg` reset. The base revision is therefore laid out
again and the ECO patch applied again on the changed sources. The core stays at the frozen
2078.74 x 1387.20 um (die 2103.58 x 1414.40 um), which the locked limits now hold as a goal.
The netlist of run 23 has 44,190 cells, 400,313 um², and 431,620 um² with every flop at
its scan twin's area, 43.9% of the free core (release 1.1: 44,514 cells, 399,429 um²).

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. You need:

- `signoff`, the sign-off command installed on this machine, which judges every result;
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and `tclsh` on the path;
- the sky130A PDK in `$PDK_ROOT`, with its SRAM macros, and the OpenROAD flow scripts'
  sky130hd platform in `$FLOW_HOME`, whose files the flow reads at run time.

| command | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL, with the kit's SRAM models and with models that return unknown data on a collision |
| `make bench-taps` | the testbench at one, two and three taps |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make function` | sign-off's function checks: bench, coverage and mutants |
| `make place` | synthesis through detailed placement, with the placed timing reports |
| `make check-floorplan` | the placed design against the floorplan and scan plan |
| `make early` | sign-off's constraint checks on the placed database |
| `make ci` | all of the above, as continuous integration runs it (about 17 minutes) |
| `make route` | the flow on through the clock tree, global routing and detailed routing (13 passes at most, three to four hours) |
| `make signoff` | both revisions to GDS, then the sign-off command and the own checks on each (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |
| `make eco` | the ECO revision: patched sources, their synthesis, the ECO stage on the base database, its timing repair and its cell count |
| `make eco-bench` | the testbench runs on the patched sources, the index rounding cases included |
| `make eco-bench-taps` | the testbench at one, two and three taps on the patched sources |
| `make handoff` | the hand-off views of the revision in `FLOW_BUILD` and their check (`doc/integration.rst`) |

An own check that fails counts as open only when its key has a row in `signoff/pending`, the
check printed its end line (`END check_floorplan: 6 failed`, for example), and every item that
failed is quoted in that row and measures no worse than the figure and limit quoted there.
Quote each item between backquotes with its name, figure and limit as its check prints them,
and add the revision where the two revisions differ:
`` `ss_100C_1v60 skew 0.653 ns against at most 0.6 ns in xpic_tx_eco` ``. Every other failure
fails `make signoff` and CI, and so does a pass while the row still gives figures for that
revision.

Builds go to `build/`, which is never committed. Each flow stage saves its database and
runs again only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | one Tcl script per flow stage, the settings and the make rules |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the patch of the ECO revision, which make applies to a copy of the sources |
| `tests/cases/` | the bad inputs that the own checks must reject |
