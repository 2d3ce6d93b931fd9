# Own check verdict

set number {-?[0-9]+(?:\.[0-9]+)?}
set unit {%|[A-Za-z][A-Za-z0-9]*}
set relation {at most|at least|less than|more than}
set figure "($number) ?($unit) against ($relation) ($number) ?($unit)"
set details {}

# Print the verdict with its details and end with its status: 0 pass, 3 open, 1 fail
proc finish {word {text ""}} {
  puts "$::key $word[expr {$text eq "" ? "" : ", $text"}]"
  foreach line $::details { puts "  $line" }
  exit [dict get {PASS 0 OPEN 3 FAIL 1} $word]
}

# Read the arguments
if {[llength $argv] < 4 || [llength $argv] > 5} {
  puts "judge_own_check: FAIL, give KEY LEVEL STATUS LOG and, for a test, a pending list"
  exit 1
}
lassign $argv key level status log pending
set root [file normalize [file join [file dirname [info script]] ..]]
if {$pending eq ""} {
  set pending signoff/pending
  set pending_path [file join $root $pending]
} else {
  set pending_path $pending
}
if {![string is integer -strict $status]} { finish FAIL "its exit status '$status' is not a number" }
if {![file readable $log]} { finish FAIL "no log $log" }

# Write a figure with its unit
proc quantity {value unit} {
  return [expr {$unit eq "%" ? "$value%" : "$value $unit"}]
}

# Describe an exit status other than 0 and 1
proc ending {status} {
  if {$status == 124} { return "timed out" }
  if {$status > 128} { return "ended on signal [expr {$status - 128}]" }
  return "ended with status $status"
}

# Read the log, which must close with the end line
set handle [open $log]
set lines [split [string trimright [read $handle]] "\n"]
close $handle
set end_lines [lsearch -all -regexp $lines {^END }]
if {![llength $end_lines]} {
  finish FAIL "the check [expr {$status in {0 1} ? "exited with status $status" : [ending $status]}] before its end line"
}
if {[llength $end_lines] > 1 || [lindex $end_lines end] != [llength $lines] - 1} {
  finish FAIL "its end line is not the last line of $log, or not the only one"
}
if {![regexp {^END \S+: ([0-9]+) failed$} [lindex $lines end] -> end_count]} {
  finish FAIL "its end line cannot be read: [lindex $lines end]"
}
if {$status ni {0 1}} { finish FAIL "the check [ending $status] after its end line" }
if {($status == 0) != ($end_count == 0)} {
  finish FAIL "its end line gives $end_count failed items, but it exited with status $status"
}

# Find the row of the key and read its figures
set row ""
if {[file exists $pending_path]} {
  set handle [open $pending_path]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> row_key text] && $row_key eq $key} { lappend rows $text }
  }
  close $handle
  if {[llength $rows] > 1} { finish FAIL "$pending has [llength $rows] rows for $key" }
  set row [lindex $rows 0]
} elseif {$status != 0} {
  finish FAIL "there is no $pending to list it in"
}
set listed {}
foreach {quoted token} [regexp -all -inline {`([^`]*)`} $row] {
  if {![regexp "^(.+) ${figure}(?: in (\\S+))?\$" $token -> item value value_unit rule limit limit_unit token_level] ||
    $value_unit ne $limit_unit} {
    finish FAIL "the figure `$token` in $pending cannot be read"
  }
  if {$token_level eq "" || $token_level eq $level} {
    lappend listed [list $item $value $value_unit $rule $limit $token_level]
  }
}

# A passing check may not stand in the list
if {$status == 0} {
  if {[llength $listed]} { finish FAIL "it passed, so its figures for $level must leave $pending" }
  finish PASS
}
if {$row eq ""} { finish FAIL "$end_count items failed, and $pending does not list $key" }

# Read every failing item with its figure and limit
set failing {}
set problems 0
foreach line $lines {
  if {![string match "FAIL *" $line]} continue
  set colon [string first ": " $line]
  if {$colon < 0 || ![regexp "^${figure}(?:, .*)?\$" [string range $line [expr {$colon + 2}] end] -> value value_unit rule limit limit_unit] ||
    $value_unit ne $limit_unit} {
    lappend details "no figure that can be listed: $line"
    incr problems
    continue
  }
  lappend failing [list [string range $line 5 [expr {$colon - 1}]] $value $value_unit $rule $limit]
}
if {[llength $failing] + $problems != $end_count} {
  lappend details "$end_count items failed by the end line, [expr {[llength $failing] + $problems}] FAIL lines"
  incr problems
}

# Hold each item to its listed figure, the level's own before one for every level
foreach entry $failing {
  lassign $entry item value value_unit rule limit
  set matches [lsearch -all -inline -exact -index 0 $listed $item]
  set own [lsearch -all -inline -exact -index 5 $matches $level]
  if {[llength $own]} { set matches $own }
  set measured "$item [quantity $value $value_unit] against $rule [quantity $limit $value_unit]"
  if {![llength $matches]} {
    lappend details "not listed: $measured"
    incr problems
    continue
  }
  if {[llength $matches] > 1} {
    lappend details "listed [llength $matches] times for $level: $item"
    incr problems
    continue
  }
  lassign [lindex $matches 0] - listed_value listed_unit listed_rule listed_limit
  set listing "[quantity $listed_value $listed_unit] against $listed_rule [quantity $listed_limit $listed_unit]"
  if {$listed_unit ne $value_unit || $listed_rule ne $rule} {
    lappend details "listed as $listing: $measured"
    incr problems
    continue
  }
  scan $value %f measured_value
  scan $limit %f measured_limit
  scan $listed_value %f listed_figure
  scan $listed_limit %f listed_bound
  set upper [expr {$rule in {"at most" "less than"}}]
  set worse [expr {$upper ? $measured_value > $listed_figure : $measured_value < $listed_figure}]
  set harsher [expr {$upper ? $measured_limit < $listed_bound : $measured_limit > $listed_bound}]
  if {$worse || $harsher} {
    lappend details "worse than listed at $listing: $measured"
    incr problems
  } else {
    lappend details "open, listed at $listing: $measured"
  }
}

# Name the listed items that passed, whose figures can leave the list
foreach item [lsort -unique [lmap entry $listed { lindex $entry 0 }]] {
  if {[lsearch -exact -index 0 $failing $item] < 0} { lappend details "listed but passed: $item" }
}

# Close with the verdict
if {$problems} { finish FAIL "not every failure is open as $pending lists it" }
finish OPEN "[llength $failing] items failed, each at a figure no worse than $pending lists"
