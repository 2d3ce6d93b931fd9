include = ["signoff/xpic_tx.limits.toml", "signoff/xpic_tx.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/xpic_tx/synth.v"
odb = "build/xpic_tx/final.odb"
gds = "build/xpic_tx/xpic_tx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xpic_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_tx_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by location during layout"
