# Register-to-itself paths and the two single-cycle loops

source flow/scripts/load.tcl

set db_file $::env(LOOP_DB)
set report_file $::env(LOOP_REPORT)

# Loop groups, each a name and a pattern on register instance names
# LOOP_GROUPS replaces the list, which the bad-input test uses.
set groups {
  loop_a_resampler  {^u_resamp/(mu|next_position|owed)\\?\[}
  loop_b_guard      {^u_guard/sum_[iq]\\?\[}
  loop_b_p1_prefix  {^u_p1/prefix_sum_[iq]\\?\[}
  loop_b_p1_postfix {^u_p1/postfix_sum_[iq]\\?\[}
}
if {[info exists ::env(LOOP_GROUPS)]} {
  set groups $::env(LOOP_GROUPS)
}

load_design $db_file flow/constraints/func.sdc slow

# Shorten the core clock for the bad-input test, so that every loop misses
if {[info exists ::env(LOOP_CLK_PERIOD)]} {
  create_clock -name clk -period $::env(LOOP_CLK_PERIOD) [get_ports clk]
}
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
  read_spef -corner slow $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}

# Find registers whose D input is reached from their own clock pin
# A register's startpoint is its clock pin, and an undriven D lists itself.
set registers [all_registers -edge_triggered]
puts "loops: [llength $registers] registers"
set looped {}
set checked 0
foreach register $registers {
  set name [get_full_name $register]
  set data_pin [get_pins -quiet $name/D]
  if {$data_pin eq ""} {
    continue
  }
  incr checked
  foreach start [get_fanin -to $data_pin -startpoints_only -trace_arcs timing] {
    if {[get_full_name $start] eq "$name/CLK"} {
      lappend looped $register
      break
    }
  }
  if {$checked % 5000 == 0} {
    puts "loops: $checked registers traced, [llength $looped] with a path to themselves"
  }
}
puts "loops: $checked registers traced, [llength $looped] with a path to themselves"

# Time each register-to-itself path, in the library unit (ps)
# A structural loop that the timer does not see is cut by case analysis in
# this mode (scan_en and scan_mode at 0); it is listed apart.
set rows {}
set untimed {}
foreach register $looped {
  set name [get_full_name $register]
  set paths [find_timing_paths -from $register -to [get_pins $name/D] -path_delay max]
  if {[llength $paths] == 0} {
    lappend untimed $name
    continue
  }
  lappend rows [list [get_property [lindex $paths 0] slack] $name]
}
set rows [lsort -real -index 0 $rows]

# Write the list, worst first
set out [open $report_file w]
puts $out "# register-to-itself paths at SS in func, slack in ps, from $db_file"
foreach row $rows {
  puts $out [format "%9.1f  %s" {*}$row]
}
foreach name $untimed {
  puts $out [format "%9s  %s" untimed $name]
}
close $out
puts "loops: [llength $rows] timed paths and [llength $untimed] cut by case analysis written to $report_file"
if {[llength $rows] > 0} {
  puts [format "loops: worst register-to-itself slack %.1f ps (%s)" {*}[lindex $rows 0]]
}

# Check each named loop
set failed 0
foreach {group pattern} $groups {
  set members {}
  foreach row $rows {
    if {[regexp $pattern [lindex $row 1]]} {
      lappend members $row
    }
  }
  if {[llength $members] == 0} {
    puts "loops: FAIL $group has no register-to-itself path (pattern $pattern)"
    set failed 1
    continue
  }
  set worst [lindex [lsort -real -index 0 $members] 0]
  puts [format "loops: %-18s %4d registers, worst slack %7.1f ps" $group [llength $members] [lindex $worst 0]]
  if {[lindex $worst 0] < 0} {
    puts "loops: FAIL $group is not a single cycle (negative slack)"
    set failed 1
  }
}
if {$failed} {
  puts "loops: FAIL"
  exit 1
}
puts "loops: PASS"
