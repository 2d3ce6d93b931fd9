# Final views of xpic_tx
source [file join [file dirname [info script]] common.tcl]
read_stage repaired

# Connect the supply pins of every cell, fill included
global_connect

# Write the database and the DEF
write_stage final
write_def $build_dir/final.def

# Stream the GDS, merging the cell and SRAM layouts
stream_gds
