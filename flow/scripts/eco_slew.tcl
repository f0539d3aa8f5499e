# Zurna-OFE slew fix by threshold swaps on the routed database (5_6_slew.odb)
#
# The repair on the routed wires holds slew under the Liberty limits with 5%
# in hand, on the wires extracted before it routes the whole block again,
# and no later stage looks at slew. r28's sign-off found
# scan_out_buffer_1/Y (BUFx2, LVT, driving the scan_out[1] port from the
# middle of the core) at 325.3 ps at SS against 320 ps in both modes; the
# flow's own extraction of the final database gives the same 325.3 ps. This
# stage reads 5_5_align.odb with the wires extracted from it
# (5_5_align.spef), lists every pin whose slew at SS lies within
# SLEW_MARGIN (5%, as in the repair) of the limit, and swaps the LVT cell
# that drives it to its SLVT twin, which has the same layout and a stronger
# drive, so no wire changes and nothing is routed again. A swap is undone
# if hold through the cell, in the functional or the shift mode, falls
# under 2 ps (or under its value before, if that was lower), or setup
# through it under 3 ps. The report lists the pins found, each swap kept,
# undone or not possible, and the pins still within the margin after them.

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 1
set slew_db_in [expr {[info exists ::env(SLEW_DB_IN)] ? $::env(SLEW_DB_IN) : "$flow_build/5_5_align.odb"}]
set slew_spef [expr {[info exists ::env(SLEW_SPEF)] ? $::env(SLEW_SPEF) : "$flow_build/5_5_align.spef"}]
set slew_db_out [expr {[info exists ::env(SLEW_DB_OUT)] ? $::env(SLEW_DB_OUT) : "$flow_build/5_6_slew.odb"}]
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0.05}]
set hold_margin 2.0
set setup_margin 3.0

load_design $slew_db_in flow/constraints/func.sdc
stage_setup
set block [ord::get_db_block]

proc read_extracted {} {
  global slew_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $slew_spef
  }
}
read_extracted
read_sdc flow/constraints/func.sdc
report_slack 5_6_slew_before

# Pins over the margin at SS
# A design-wide limit of (1 - margin) x 320 ps, the kit's limit at SS,
# makes the timer list every pin whose slew lies within the margin of it;
# each line of the report gives the pin, the limit, its slew and the slack.
# The list is parsed, and a line that names no pin of the design stops the
# stage. Port pins are left out: no limit applies to a port.
proc slew_list {} {
  global slew_margin
  set_max_transition [expr {320.0 * (1.0 - $slew_margin)}] [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set_max_transition 320.0 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} continue
    if {[get_ports -quiet $name] ne ""} continue
    if {[get_pins -quiet $name] eq ""} { error "eco_slew: '$line' names no pin of the design" }
    lappend found [list $name $slew]
  }
  return $found
}

# The cell that drives a pin's net
proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} { return [get_cells -of_objects $pin] }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  return [get_cells -of_objects $drivers]
}

proc worst_slack {kind args} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $kind {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold through a cell in both modes and setup through it in func, in ps
proc cell_margins {cell_name} {
  set pins [get_pins -quiet $cell_name/* -filter "direction == output"]
  read_sdc flow/constraints/func.sdc
  read_extracted
  set setup [worst_slack max -through $pins]
  set hold [worst_slack min -through $pins]
  read_shift_repair_sdc
  read_extracted
  set hold [expr {min($hold, [worst_slack min -through $pins])}]
  read_sdc flow/constraints/func.sdc
  read_extracted
  return [list $setup $hold]
}

set before [slew_list]
puts "eco_slew: [llength $before] pins within [expr {100 * $slew_margin}]% of the 320 ps limit at SS"
set report {}
set swaps {}
set done {}
foreach item $before {
  lassign $item name slew
  set cell [driver_of $name]
  if {$cell eq ""} {
    lappend report "left $name [format %.1f $slew] ps: no single driver"
    continue
  }
  set cell_name [get_full_name $cell]
  if {$cell_name in $done} continue
  lappend done $cell_name
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $old] || [$inst isDoNotTouch]} {
    lappend report "left $name [format %.1f $slew] ps: driver $cell_name ($old) has no LVT to SLVT swap"
    continue
  }
  set new [string map {_ASAP7_75t_L _ASAP7_75t_SL} $old]
  if {[[ord::get_db] findMaster $new] eq "NULL"} {
    lappend report "left $name [format %.1f $slew] ps: no $new"
    continue
  }
  lassign [cell_margins $cell_name] setup_before hold_before
  $inst swapMaster [[ord::get_db] findMaster $new]
  lassign [cell_margins $cell_name] setup_after hold_after
  set line [format "%s %s to %s for %s at %.1f ps; setup through it %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $cell_name $old $new $name $slew $setup_before $setup_after $hold_before $hold_after]
  if {$hold_after < min($hold_before, $hold_margin) || $setup_after < min($setup_before, $setup_margin)} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    lappend report "undone $line"
  } else {
    lappend report "kept $line"
    lappend swaps $cell_name
  }
  puts "eco_slew: [lindex $report end]"
}
read_sdc flow/constraints/func.sdc
read_extracted
set after [slew_list]
write_db $slew_db_out

set out [open $flow_build/reports/5_6_slew.txt w]
puts $out "pins_before [llength $before]"
foreach item $before { puts $out [format "before %s %.1f" {*}$item] }
puts $out "swaps_kept [llength $swaps]"
foreach line $report { puts $out $line }
puts $out "pins_after [llength $after]"
foreach item $after { puts $out [format "after %s %.1f" {*}$item] }
close $out
puts "eco_slew: [llength $swaps] swaps kept, [llength $after] pins within the margin after them"
report_slack 5_6_slew
stage_done slew $start
