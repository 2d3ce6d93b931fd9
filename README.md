# xpic_tx

`xpic_tx` is the transmit datapath of a dual-polarization microwave backhaul modem. It
precancels cross-polarization leakage with a 2x2 complex filter, predistorts each
polarization with two gain tables, and adapts taps and tables from a joint capture of the
modulator and observation receiver samples. It is built flat in sky130hd at 80 MHz with
eight of the kit's OpenRAM macros, and is taken to sign-off with the project's own Yosys
and OpenROAD Tcl flow.

![Placed xpic_tx: the macro ring, the datapath in the centre and the engine in the channels](runs/xpic_tx_placed.png)

**Status: not signed off.** The RTL, the testbench and the flow through detailed placement
are complete, and the placed design meets timing within 5% of the period at the slow
corner. The clock tree meets its insertion and skew limits by placement estimate, but
global routing still overflows, and so there is no GDS and no whole sign-off run yet (runs 04 and 05). The RTL
is not frozen. Open items of the placed design are listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period at ss_100C_1v60 | 12.5 ns | placed: worst setup slack -0.329 ns, total -4.8 ns | run 03 |
| hold at ss and ff | 0 ns or better | placed, ideal clocks, at ss only: +0.579 ns | run 03 |
| latency, modulator to DAC | at most 12 cycles | 10 cycles | testbench, workload |
| throughput | one sample per polarization per cycle | 1,000 samples per 1,000 cycles | testbench, workload |
| adaptation pass | 512 x (TAPS + 1) cycles plus at most 16 | 1,039 at one tap (tail 15) | testbench, workload |
| cells | about 40,000 estimated | 75,483 at one tap, 453,000 um² (the plan's area) | run 03 |
| starting utilization | 44% | 43.8% | run 03 |
| outline | 3:2 | core 2122.90 x 1417.12 um, not yet frozen | run 03 |
| clk_dsp insertion at ss_100C_1v60 | at most 3.5 ns | 3.056 to 3.309 ns, placement estimate | run 04 |
| clk_dsp skew at every corner | within 0.6 ns | 0.253 ns at ss, 0.174 at tt, 0.130 at ff | run 04 |
| timing after the clock tree | no negative slack | setup +0.030 ns at ss, hold +0.047 ns at ff, both modes | run 04 |
| global routing on met1 to met4 | no overflow | 61,842 on run 03, 13,563 with the side channels blocked | run 05 |
| static IR drop | within 3% per rail | not analysed yet; about 0.3% estimated in the plan | |
| DRC and LVS | clean | not routed yet | |
| testbench, coverage, mutants | sign-off bars | pass: lines 100%, branches 99.7%, mutants 30 of 30 and 19 of 20 caught | `make function` |
| scan chains | eight, seven on clk_dsp | 7 x 705 or 706 flops and 131 on clk_reg, shift simulated | run 03 |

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
| `make signoff` | every stage to GDS, the sign-off command and the own checks (routing does not converge yet) |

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
