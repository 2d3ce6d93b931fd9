# xpic_tx

`xpic_tx` is the transmit datapath of a dual-polarization microwave backhaul modem. It
precancels cross-polarization leakage with a 2x2 complex filter, predistorts each
polarization with two gain tables, and adapts taps and tables from a joint capture of the
modulator and observation receiver samples. It is built flat in sky130hd at 80 MHz with
eight of the kit's OpenRAM macros, and is taken to sign-off with the project's own Yosys
and OpenROAD Tcl flow. Two revisions are delivered: the base revision, which truncates the
gain-table index, and the ECO revision, which rounds it.

![Routed xpic_tx of release 1.3 (run 24): the eight SRAMs round the edges and the logic between them](runs/xpic_tx_routed.png)

**Release 1.3, not signed off.** Release 1.3 is main with the stage scripts of commit 2d83e83.
Run 24 took run 23's routed database, mended its clock trees, chain 7's end and hold in two
stages after routing (`runs/r24_clock_hold_mend.rst`), and built both revisions on through
GDS in one build folder at ten threads; both went through the sign-off command and the own
checks, and `make handoff` built the views of both and passed their check. Neither revision
is signed off. Each ends SIGNOFF OPEN with 26 checks passing, and every miss is in
`signoff/pending` with its figure. Releases 1.0 (commit 505446b, run 14), 1.1 (commit
df0835e, run 18) and 1.2 (commit 19cf057, run 23) were not signed off either.

What passes in both: function and the testbench at one, two and three taps, coverage and
mutants, equivalence (for the ECO, its netlist against the patched RTL), the RTL check,
crossings, constraints, placement, macros, power grid, power and IR drop, gate-level
simulation, routing, DRC, LVS, hold and the clk_dsp skew at every corner, scan shift, chain 7's end and the reset
check. The ECO revision also passes the frozen check against the base revision and its cell
count. What is open in both: six nets over their antenna ratio (eight in the ECO revision);
setup at the slow corner, where the worst paths run from the engine's slot token into the
multipliers; slew and capacitance on routed nets, the resizer's repair after routing being off
because no way of routing its changes again converged; clock slew on four leaves, 181 ps against
150 ps; the `clk_dsp` insertion at the slow corner, 3.667 ns against 3.5 ns; and the floorplan's
density budgets, among them the ECO's whitespace, whose setup room is short at all four index
instances.

## Targets and results

Figures come from run 24 at release 1.3 (`runs/r24_clock_hold_mend.rst`, `runs/signoff.csv`).
Slack is on sign-off's extraction, one corner at a time.

| target | specification | base revision | ECO revision | state |
|---|---|---|---|---|
| clk_dsp period at ss_100C_1v60 | 12.5 ns | setup -2.420 ns, 335 of 10,346 endpoints (185.8 ns in all), worst from `u_lms.slot_token_q[10]` into a multiplier of the engine | -2.420 ns, 339 endpoints (188.8 ns in all), the base revision's worst path; the paths through the new cells -0.139 ns in the ECO stages' own timing after their repair | open |
| hold at every corner | 0 ns or better | +0.230 ns at ss, +0.083 ns at tt, +0.048 ns at ff, in both modes | +0.228 ns at ss, +0.081 ns at tt, +0.049 ns at ff, in both modes | met |
| latency, modulator to DAC | at most 12 cycles | 10 cycles | 10 cycles | met |
| throughput | one sample per polarization per cycle | 1,000 samples per 1,000 cycles | the same | met |
| adaptation pass | 512 x (TAPS + 1) cycles plus at most 16 | 1,039 at one tap (tail 15) | the same | met |
| cells | about 40,000 estimated | 44,190 after synthesis; 50,427 placed and routed besides taps, fill and decaps (2,562 of them antenna diodes), 496,132 um² in sign-off's count | 44,462 after synthesis of the patched RTL; 50,575 placed and routed besides taps, fill and decaps, 497,541 um² | recorded |
| ECO size | at most 200 cells added and 500 moved | | 148 added (146 of the rounding logic, 2 antenna diodes), 9 moved, none removed; 491 nets routed again by the ECO stage and 142 by its timing repair | met |
| outline | 3:2, die area at most 2,975,304 um² | die 2103.58 x 1414.40 um, 2,975,304 um² | the same | met |
| global routing on met1 to met4 | no overflow | run 23's route: 504 overflowing cells at the first global route, 806 after the repair on global routes | the base's route | open |
| clk_dsp insertion, every corner | at most 3.5 ns | 3.667 ns at ss, 2.016 ns at tt, 1.299 ns at ff (release 1.2: 3.808 ns at ss, release 1.1: 3.776 ns) | 3.666 ns at ss, 2.015 ns at tt, 1.299 ns at ff | open |
| clk_dsp skew, every corner | within 0.6 ns | 0.563 ns at ss, 0.319 ns at tt, 0.194 ns at ff | 0.561 ns at ss, 0.318 ns at tt, 0.194 ns at ff | met |
| detailed routing | clean | no router marker; sign-off's routing check passes; 6 nets over their antenna ratio | no router marker; the routing check passes; 8 nets over their antenna ratio | open |
| DRC and LVS | clean | both pass | both pass | met |
| slew, capacitance, clock slew | the Liberty and SDC limits; 150 ps on clock pins | 1,823 and 509 pins over at ss; SRAM address pins over their 0.04 ns and data outputs over their capacitance at tt and ff; clock slew 181 ps at tt on a `clk_reg` leaf, 47 clock pins over on four leaves (release 1.2: 921 ps, release 1.1: 320 ps) | 1,800 and 502 pins over at ss; the SRAM pins as in the base revision; clock slew 184 ps at tt, 47 clock pins over | open |
| power on the workload | | 96.9 mW, with the SRAMs' assumed 3 mW each | 97.1 mW | estimate |
| static IR drop | within 3% per rail | 0.33% (5.9 mV) VDD, 0.30% VSS | 0.33% VDD, 0.30% VSS | met |
| testbench, coverage, mutants | sign-off bars | pass; mutant 93 survives, listed in the design review | pass on the patched sources, the same survivor | met |
| testbench at one, two and three taps | every test | every run passes (`make bench-taps`) | every run passes on the patched sources (`make eco-bench-taps`) | met |
| scan chains | eight, seven on clk_dsp | 7 x 696 or 697 flops and 131 on clk_reg, shift simulated on the final netlist; chain 7 ends 73 um from `scan_out[7]`, within its 83 um | the base's chains, shift simulated | met |
| floorplan check | the plan's budgets | five items miss at sign-off (`signoff/pending`): the north channel's density 66.6% against 66% and the ECO whitespace round the four index instances (58.0 to 69.7% against 55%); CI's check of the placed database also reads chain 7's end at 93 um against 81 um, before the stage after routing ends the chain again | the base's placement | open |

**Revisions.** The base revision truncates the table index. The ECO revision (patch
`eco/xpic_index_round.patch`, stages `flow/eco.tcl` and `flow/eco_repair.tcl`,
configuration `signoff/xpic_tx_eco.toml`) rounds it to nearest and clamps it at entry 255 in
the four index instances. It is a script on the routed database of the base revision that
keeps the macros, pins, power grid and clock tree, routes its new cells in one router call,
and then repairs the timing of the paths through them in a session of its own.
`doc/integration.rst` says what differs at the ports and in the views. No script or patch of
an ECO or metal change has become unneeded with the new layout: the index-rounding patch and
its two stages are the ECO revision, and the mends after routing are stages of the flow that
every build runs.

**How the layout stands.** The flow is revision 4 of the plan (`doc/plan.rst`): the middle
tables beside the corner captures, each wide channel holding the part of the netlist with the
fewest nets to the rest, each partition region cut to its rows and its share a ceiling, each
mode read alone, each corner extracted with the kit's rules and via resistances, repair on
global routes, and the route in stages that each run in a session of their own: 13 router
passes, up to 20 more on the first route's wires, and three antenna rounds. On the mended
netlist the route converges, with no router marker after its finish stage and each antenna
round. Two stages after routing then mend what the route left, on its extraction. The first
(`flow/postroute.tcl`, `flow/mend_clock.tcl`) sizes up the clk_dsp leaves whose pins are
slow, takes the tree stage's pads out of the latest paths and puts pads in front of the
early branches, so that every sink lies within 0.4 ns of the latest, builds `clk_reg` again
with the tree stage's own procedures, ends each chain on its flop nearest its port, and
routes the changed nets. The second (`flow/mend_hold.tcl`) puts a delay cell in front of
every pin under 0.05 ns of hold on the first one's extraction, and routes them. Both routes
converge with no marker. The resizer's timing repair after routing stays off, because no way
of routing its thousands of changes again converged (`flow/postroute.tcl` lists the trials),
so the setup slack, slew and capacitance left by the repair on global routes reach sign-off
unrepaired. The clk_dsp tree stage still balances on placement estimates and `clk_reg` still
comes from the tree builder at that stage; the mend after routing corrects both on the routed
wires.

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
| `make route` | the flow on through the clock tree, global routing, detailed routing (13 passes, then up to 20 more) and the routed stage's three antenna rounds (about two hours at ten threads in run 23) |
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
