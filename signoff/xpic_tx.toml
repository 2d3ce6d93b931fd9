include = ["signoff/xpic_tx.limits.toml", "signoff/xpic_tx.sources.toml"]
design = "design.json"
patience = 4

# Build folder of the revision under sign-off
[vars]
build = "build/xpic_tx"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/xpic_tx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xpic_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_tx_shift.sdc"]

# Memories, with the run-time LEF copies that give every input a gate area for antenna checks
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by location during layout"

# Memory pins
[[timing.macro_pin]]
name = ["u_table_*.u_sram/addr0*", "u_table_*.u_sram/addr1*", "u_table_*.u_sram/wmask0*", "u_cap_*.u_sram/addr0*", "u_cap_*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 40 ps, which no kit cell reaches at ss_100C_1v60 (a buf_16 gives about 46 ps into one pin); a register drives each group from beside the macro, and the constraints hold them to 1.5 ns"

# Clock-domain crossings of the register bridge and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level", "u_bridge.running"]
reason = "handshake request and acknowledge levels and the running flag of the clk_dsp domain, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_we", "u_bridge.hold_wdata"]
reason = "request fields loaded at the clk_reg edge that raises the request level and held until its acknowledge, across a clk_dsp reset too; clk_dsp loads them only once its two-flop synchronizer shows the level, two or more clk_dsp edges later"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold"]
reason = "read data loaded at the clk_dsp edge that raises the acknowledge level and held until the next access ends, which cannot start while that level stands; clk_reg loads it only once its two-flop synchronizer shows the acknowledge, two or more clk_reg edges later"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-flop synchronizer of its domain"

# Faults of the project's own checks
[[fault]]
patch = "tests/faults/table_forward_off.patch"
command = "bash scripts/run_bench.sh --sram-x datapath"
says = "runs failed"
