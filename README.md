# xpic_tx

`xpic_tx` is the transmit datapath of a dual-polarization microwave backhaul modem. It
precancels cross-polarization leakage with a 2x2 complex filter, predistorts each
polarization with two gain tables, and adapts taps and tables from a joint capture of the
modulator and observation receiver samples. It is built flat in sky130hd at 80 MHz with
eight of the kit's OpenRAM macros, and is taken to sign-off with the project's own Yosys
and OpenROAD Tcl flow.

![Placed xpic_tx: the macro ring, the datapath in the centre and the engine in the vertical channels](runs/xpic_tx_placed.png)

The routed GDS of run 09 is drawn in `runs/xpic_tx_routed.png` (`make picture-routed`).

**Status: not signed off.** Runs 09 and 10 are whole passes: `make signoff` takes the
frozen RTL through synthesis, scan, the clock tree, global routing with antenna repair
(run 10), detailed routing on met1 to met4 and the GDS, and then runs the whole sign-off in
both modes and the own checks. The sign-off ends OPEN. The function, logic (the check
against the RTL included), placement, grid, power and drop checks pass. The centre between
the macros holds 64 to 74% of its rows in cells, and two passes of detailed routing leave
18,416 markers, which LVS sees as 1,149 shorts. 170 nets still break the antenna rule, the
routed clock tree misses its insertion and skew limits, and the routed nets are not
repaired for timing, so setup misses by 17.75 ns at the slow corner. One vertical channel
holds 60.4% of its rows in cells against the plan's 60%, which the floorplan check reports
in CI as an open item. Every miss is listed with its figure in `signoff/pending` and
`runs/r10_antenna_repair.rst`, and the trials of `runs/r08_names_and_routing_trials.rst`
say why the route is not clean yet.

**RTL freeze.** The RTL is frozen at commit 1a6d21f (its last change is 62f0553). The standard-cell area was
399,384 um² after synthesis and 431,092 um² with every flop at its scan twin's area, and
44% starting utilization at 3:2 gives a core of 2078.74 x 1387.20 um (die 2103.58 x
1414.40 um), which `core_size` in `flow/settings.tcl` now fixes. From here an RTL change
needs a reason from a report, a review or a failing test. Synthesis now keeps every
register's name (run 08), which gives 402,204 um² and 434,651 um² with scan, 44.2% of the
same core.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period at ss_100C_1v60 | 12.5 ns | after the clock tree, placement estimates: worst setup slack -0.377 ns, total -1.3 ns | run 09 |
| hold at ss and ff | 0 ns or better | after the clock tree, placement estimates: +0.051 ns | run 09 |
| latency, modulator to DAC | at most 12 cycles | 10 cycles | testbench, workload |
| throughput | one sample per polarization per cycle | 1,000 samples per 1,000 cycles | testbench, workload |
| adaptation pass | 512 x (TAPS + 1) cycles plus at most 16 | 1,039 at one tap (tail 15) | testbench, workload |
| cells | about 40,000 estimated | 44,187 after synthesis at one tap, 402,204 um² | run 09 |
| starting utilization | 44% | 43.9% at RTL freeze, 44.2% with the names kept | runs 07, 09 |
| outline | 3:2 | core 2078.74 x 1387.20 um, fixed at RTL freeze | run 07 |
| clk_dsp insertion at ss_100C_1v60 | at most 3.5 ns | 2.672 to 2.938 ns on placement estimates, 3.115 to 4.752 ns routed | runs 09, 10 |
| clk_dsp skew at every corner | within 0.6 ns | routed: 1.637 ns at ss, 0.967 at tt, 0.579 at ff (0.266, 0.147 and 0.114 on placement estimates) | runs 09, 10 |
| global routing on met1 to met4 | no overflow | 3,523 overflowing gcells after 30 iterations | run 09 |
| detailed routing on met1 to met4 | clean | 18,416 markers after two passes, 170 antenna nets after repair (821 without) | runs 09, 10 |
| timing after routing | no negative slack | setup -17.75 ns, hold -0.672 ns at ss_100C_1v60, not repaired | run 10 |
| DRC and LVS | clean | DRC: 14,735 markers; LVS: 1,149 shorts and 4,701 wires over SRAM metal | run 10 |
| power on the workload | | 113.0 mW, 54.3 mW of it the SRAMs' assumed 3 mW each and their Liberty | run 10 |
| static IR drop | within 3% per rail | 0.31% (5.5 mV), met5 straps fed at their west and east ends | run 10 |
| testbench, coverage, mutants | sign-off bars | pass: lines 100%, branches 99.7%, mutants 30 of 30 and 19 of 20 caught | run 09 |
| scan chains | eight, seven on clk_dsp | 7 x 722 or 723 flops and 131 on clk_reg, shift simulated on the final netlist | run 09, CI |

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. You need:

- `signoff`, the sign-off command installed on this machine, which judges every result;
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout on the path;
- the sky130A PDK in `$PDK_ROOT`, with its SRAM macros, and the OpenROAD flow scripts'
  sky130hd platform in `$FLOW_HOME`, whose files the flow reads at run time.

| command | what it does |
|---|---|
| `make bench` | the ten testbench runs on the RTL |
| `make bench-taps` | the testbench at one, two and three taps |
| `make reset-x` | the four-state reset simulation in Icarus |
| `make function` | sign-off's function checks: bench, coverage and mutants |
| `make place` | synthesis through detailed placement, with the placed timing reports |
| `make check-floorplan` | the placed design against the floorplan and scan plan |
| `make early` | sign-off's constraint checks on the placed database |
| `make ci` | all of the above, as continuous integration runs it (about 16 minutes) |
| `make route` | the flow on through the clock tree, global routing and detailed routing |
| `make signoff` | every stage to GDS, the sign-off command and the own checks (`SIGNOFF_RECORD=1` renews `runs/signoff.csv`) |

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
| `tests/cases/` | the bad inputs that the own checks must reject |
