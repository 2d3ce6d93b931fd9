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
name = ["u_table_*.u_sram/addr0*", "u_table_*.u_sram/addr1*", "u_table_*.u_sram/wmask0*", "u_cap_*.u_sram/addr0*", "u_cap_*.u_sram/addr1*", "u_cap_*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 40 ps, which no kit cell reaches at ss_100C_1v60 (a buf_16 gives about 46 ps into one pin); a register drives each group from beside the macro, and the constraints hold them to 1.5 ns"
