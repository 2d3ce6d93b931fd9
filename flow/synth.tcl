# Synthesis of xpic_tx
yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

# Read cells and macros as black boxes
read_liberty -lib $synth_lib
foreach master $sram_masters {
  read_liberty -lib $kit_dir/$master.lib
}

# Elaborate the RTL
set parameters [expr {$taps eq "" ? {} : [list -G TAPS=$taps]}]
read_slang --top $design {*}$parameters --ignore-assertions {*}[lsort [glob $rtl_dir/*.sv]]
setattr -unset init
hierarchy -check -top $design

# Run the generic script flat, with adder trees for the multiply-accumulates. Its steps are
# spelled out so that every register of the RTL keeps its name. With -keepdc a register without
# reset is never merged or tied to a constant, because it holds an unknown value until its first
# clock, and the memory pass neither widens an array nor moves a register into a read port.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
arith_tree
share
opt -keepdc
memory -nomap -nowiden -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print

# Name registers after the signals they drive
yosys rename -wire
opt -purge -keepdc

# Map latches and flops
techmap -map $platform_dir/cells_latch_hd.v
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_lib {*}$dont_use_args
opt
setundef -zero

# Map logic to a delay target with area recovery
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
set target [expr {int($abc_delay_target * 1000)}]
abc -script "+strash;&get,-n;&dch;&nf,-D,$target;&put;buffer,-p;upsize,-D,$target;dnsize,-D,$target;stime,-p" \
  -liberty $synth_lib {*}$dont_use_args -constr $build_dir/abc.constr

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_master HI -locell $tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Check and write
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $synth_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
