# Routed timing of xpic_tx on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
set stage $::env(STAGE)
read_stage $stage
rename_nets_apart timing
read_corner_libs [lmap {corner lib rc} $corners { set corner }]
set ::clock_tree_built 1

# Report each mode on its own constraints
set report [open $report_dir/${stage}_timing.txt w]
foreach mode {func shift} {
  read_mode $mode [list read_parasitics $stage]
  puts $report [format "%s %s: worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $stage $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $report
puts [exec cat $report_dir/${stage}_timing.txt]
