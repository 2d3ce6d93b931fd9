# Hand-off parasitics and timing model of xpic_tx at one corner
source [file join [file dirname [info script]] common.tcl]
set handoff_dir $build_dir/handoff
set corner $::env(CORNER)
foreach {name lib extraction} $corners {
  if {$name eq $corner} { set rc $extraction }
}
if {![info exists rc]} { error "$corner is no corner of the flow" }
read_stage final
read_corner_libs [list $corner]

set_via_resistances

# Extract with the kit's rules for this corner
step "parasitics at $corner"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set spef_file $handoff_dir/${design}_$corner.spef
write_spef $spef_file
if {![file exists $spef_file]} { error "no parasitics written for $corner" }
read_spef $spef_file

# Copy the constraints without their driving cells, because write_timing_model adds a
# driving cell's delay to every arc and the chip gives the ports its own drivers
set sdc_dir $build_dir/handoff_work/$corner
file mkdir $sdc_dir
foreach source [glob $root/constraints/*.sdc] {
  set in [open $source]
  set text [read $in]
  close $in
  regsub -all -line {^set_driving_cell .*$} $text "" text
  set out [open $sdc_dir/[file tail $source] w]
  puts -nonewline $out $text
  close $out
}

# Write the functional timing model with the built tree
step "timing model at $corner"
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_func]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# Give the model the die area and power pins. write_timing_model leaves the area line
# without its semicolon, counts only the cells' area, and writes VDD and VSS as inputs.
set lib_file $handoff_dir/${design}_$corner.lib
set in [open $lib_file]
set text [read $in]
close $in
set die [[ord::get_db_block] getDieArea]
set area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
if {![regsub -line {^(\s*)area : [0-9.]+;?\s*$} $text "\\1area : $area;" text]} { error "no area in $lib_file" }
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} { error "no nominal voltage in $lib_file" }
regsub {nom_voltage\s*:\s*[0-9.]+;} $text "&\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  if {![regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]} {
    error "no $net pin in $lib_file"
  }
}
set out [open $lib_file w]
puts -nonewline $out $text
close $out
