# xpic_tx

`xpic_tx` is the transmit datapath of a dual-polarization microwave backhaul modem. It
precancels cross-polarization leakage with a 2x2 complex filter, predistorts each
polarization with two gain tables, and adapts taps and tables from a joint capture of the
modulator and observation receiver samples. It is built flat in sky130hd at 80 MHz with
eight of the kit's OpenRAM macros, and is taken to sign-off with the project's own Yosys
and OpenROAD Tcl flow.

![Placed xpic_tx: the macro ring, the datapath in the centre and the engine in the vertical channels](runs/xpic_tx_placed.png)

The routed GDS of run 17, attempt J, is drawn in `runs/xpic_tx_routed.png` (`make picture-routed`).

**Release 1.0, not signed off.** Release 1.0 is commit 505446b. Both revisions went
through `make signoff` in run 14, from a clone of the repository with an empty build
folder, and `make handoff` built and checked the views of both (`runs/r14_release.rst`).
Neither revision is signed off. Each ends SIGNOFF OPEN with 22 checks passing, the ECO
revision with the frozen check in place of the fault check, and every miss is listed with
its figure in `signoff/pending`.

Function, equivalence (the ECO netlist against the patched RTL included), the RTL check,
crossings, constraints, placement, macros, grid, power, IR drop, gate-level simulation,
mutants and scan shift pass for both. The ECO revision also passes the frozen check
against the base revision and its cell count (153 added, none moved). Detailed routing
of the base revision stopped at its gate with 11,447 markers after five passes, because
the router cannot realize the met1 that global routing counts on at 66% of the centre's
rows in cells. So routing, antennas, DRC, LVS, slack, slew and the routed clock tree stay
open in both revisions, with no repair after routing. The attempts at the route are in
`runs/r11_routability.rst`, and the ECO's route on the unfinished base in
`runs/r13_eco_route.rst`.

Run 14's base revision reproduced run 11b figure for figure (`runs/signoff.csv`). It passes
one check fewer than run 11b because the lock comparison does not apply in a clone.

**Closure after release 1.0, open.** Revision 3 of the plan (`doc/plan.rst`, "Closure after
release 1.0") is in the flow: each mode read alone, each corner extracted with the kit's
rules, repair on global routes, the table read registers at their loads, global-route
capacity held back over the rows only, routability-driven placement, and one detailed route
to zero markers or a budget of 13 passes. No route has converged. Run 16
(`runs/r16_routing_attempts.rst`) carried three attempts to its 150-minute budget (best 6,246
markers after ten passes). Run 17 (`runs/r17_routability.rst`) placed in the routability mode
with the north channels thinned, which took the first global route from 1,793 to 999
overflowing cells, and routed to 1,805 markers after 13 passes. Ten more passes on that route
left 1,688. What is left lies at the inner mouths of the vertical channels beside the middle
tables (`runs/r17_markers_j.png`). Run 17 then took that route through fill, GDS and the
sign-off command in its build folder. That is not a `make signoff` from a clean checkout, so
the table below gives run 17's figures beside run 14's where they differ, and
`runs/signoff.csv` still holds run 14's.

**Revisions.** The base revision truncates the table index. The ECO revision (patch
`eco/xpic_index_round.patch`, stage `flow/eco.tcl`, configuration
`signoff/xpic_tx_eco.toml`) rounds it to nearest and clamps it at entry 255 in the four
index instances. It is a script on the routed database of the base revision that keeps
the macros, pins, power grid and clock tree. `doc/integration.rst` says what differs at
the ports.

**RTL freeze.** The RTL was frozen at commit 1a6d21f. It changed once after the freeze, at
commit f4362b8, to make the captures single-ported, because the routing reports of runs
09 and 10 showed the captures' read ports taking pins and tracks that the side channels
could not give. The core stays at the frozen 2078.74 x 1387.20 um (die 2103.58 x 1414.40
um), which the locked limits now hold as a goal. The netlist has 44,514 cells,
399,429 um², and 430,749 um² with every flop at its scan twin's area, 43.8% of the free core.

## Targets and results

Figures come from run 14 at commit 505446b, unless the row names another run (run 17: attempt J's unconverged route, `runs/r17_routability.rst`). The
base revision's figures equal run 11b's.

| target | specification | base revision | ECO revision | state |
|---|---|---|---|---|
| clk_dsp period at ss_100C_1v60 | 12.5 ns | setup -5.86 ns on extracted parasitics, 886 of 10,350 endpoints; run 17: -4.67 ns, 398 endpoints | -5.66 ns, 940 endpoints | open |
| hold at every corner | 0 ns or better | -0.048 ns at tt, -0.037 ns at ff, 9 endpoints; run 17: -0.007 ns at ff, one endpoint | -0.067 ns at tt, -0.049 ns at ff, 8 endpoints | open |
| latency, modulator to DAC | at most 12 cycles | 10 cycles | 10 cycles | met |
| throughput | one sample per polarization per cycle | 1,000 samples per 1,000 cycles | the same | met |
| adaptation pass | 512 x (TAPS + 1) cycles plus at most 16 | 1,039 at one tap (tail 15) | the same | met |
| cells | about 40,000 estimated | 44,514 after synthesis, 468,283 um² placed and routed | 153 cells added to the base | recorded |
| ECO size | at most 200 cells added and 500 moved | | 153 added (136 logic, 17 diodes), none moved, 577 nets routed again | met |
| outline | 3:2, die area at most 2,975,304 um² | die 2103.58 x 1414.40 um, 2,975,304 um² | the same | met |
| clk_dsp insertion, every corner | at most 3.5 ns | 3.706 ns at ss on extracted parasitics; run 17: 3.770 ns | 3.740 ns at ss | open |
| clk_dsp skew, every corner | within 0.6 ns | 0.819 ns at ss, 0.431 at tt, 0.253 at ff; run 17: 0.637 ns at ss, 0.347 at tt | 0.855 ns at ss, 0.447 at tt, 0.263 at ff | open |
| port registers against the mean arrival | the command's window | pass | pass | met |
| global routing on met1 to met4 | no overflow | 476 overflowing gcells, none in the centre; run 17 (commit e3f87b5): 1,164 after the repair | the base's route | open |
| detailed routing | clean | 11,447 markers after five passes, stopped at the gate; 826 antenna nets; run 17: 1,805 after 13 passes, at the budget, 3,725 in sign-off's check, 797 antenna nets | 12,732 markers of the router's checker on the base route with 577 nets routed again; 816 antenna nets | open |
| DRC and LVS | clean | DRC 3,589 markers; LVS 252 shorts, 11 wires at a table's edge; run 17: DRC 2,406, LVS 53 shorts and 39 wires at a table's edge | DRC 3,685 markers; LVS 327 shorts, the same 11 wires | open |
| power on the workload | | 94.1 mW, with the SRAMs' assumed 3 mW each | 94.1 mW | estimate |
| static IR drop | within 3% per rail | 0.31% VDD, 0.33% VSS | 0.31% VDD, 0.33% VSS | met |
| testbench, coverage, mutants | sign-off bars | pass; mutant 93 survives, listed in the design review | pass, the same survivor | met |
| testbench at one, two and three taps | every test | every run passes (`make bench-taps`) | every run passes on the patched sources | met |
| scan chains | eight, seven on clk_dsp | 7 x 696 or 697 flops and 131 on clk_reg, shift simulated on the final netlist | the base's chains, shift simulated | met |
| floorplan check | the plan's budgets | nine items miss (`signoff/pending`), placement of commit e3f87b5 | the base's placement | open |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. You need:

- `signoff`, the sign-off command installed on this machine, which judges every result;
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout on the path;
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
| `make eco` | the ECO revision: patched sources, their synthesis, the ECO stage on the base database and its cell count |
| `make eco-bench` | the testbench runs on the patched sources, the index rounding cases included |
| `make handoff` | the hand-off views of the revision in `FLOW_BUILD` and their check (`doc/integration.rst`) |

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
