# Power grid of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage taps

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, met4 straps and met5 straps to the die edges
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_ring -grid core -layers {met5 met4} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings to the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_masters -orient $allowed_orientations -halo {2.0 2.0 2.0 2.0} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check that every supply reaches the grid
foreach net $supply_nets {
  check_power_grid -net $net
}

write_stage pdn
