# Zurna-OFE hclk alignment on the routed database (5_5_align.odb)
#
# In the shift mode hclk and clk carry one tester clock, so the hclk tree
# must lie within the tolerances of flow/scripts/check_clock_balance.py of
# the clk tree (mean register clock latency, 40 ps at SS and 25 ps at FF).
# The routed repair builds the delay chain between the hclk port and its
# tree on estimated wires, and the swap stage can only speed the chain's
# cells. r27's chain of 15 HB1xp67 cells left hclk 47.4 ps later than clk at
# SS and 7.3 ps earlier at FF after every cell had gone to SLVT: a cell gives
# more of its delay at SS than the register tree does.
#
# This stage takes whole cells out of the chain. It reads 5_4_swap.odb and
# the parasitics extracted from 5_3_eco.odb (the swaps changed no wire),
# measures the gap over every register clock pin as the clock report does,
# and takes cells out one at a time while that lowers the larger of the two
# gaps against its tolerance (see the loop below). The cells go from the
# second place after the port onwards, so that the port's long net keeps
# its route and only the short net from the first chain cell to the next
# one left is routed again: est's placement estimate of that net stands for
# its wire until the extraction at the end. The stage stops with an error,
# before writing, if the gap after the edit lies outside the tolerances or
# a shift hold path to or from hclk falls under the hold margin; it edits
# nothing but the chain. The database is written before the extraction,
# which would drop the router's M2 patches (see route_repair.tcl).

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 1
set align_db_in [expr {[info exists ::env(ALIGN_DB_IN)] ? $::env(ALIGN_DB_IN) : "$flow_build/5_4_swap.odb"}]
set align_spef [expr {[info exists ::env(ALIGN_SPEF)] ? $::env(ALIGN_SPEF) : "$flow_build/5_3_eco.spef"}]
set align_db_out [expr {[info exists ::env(ALIGN_DB_OUT)] ? $::env(ALIGN_DB_OUT) : "$flow_build/5_5_align.odb"}]
set align_hold_margin 2.0
# The tolerances of flow/scripts/check_clock_balance.py, in ps
set tolerance {slow 40.0 fast 25.0}

load_design $align_db_in flow/constraints/func.sdc
stage_setup
set block [ord::get_db_block]
est::set_parasitics_src placement

# The nets whose wires the edit changes get est's estimate after each read
set estimated_nets {}
proc read_extracted {} {
  global align_spef estimated_nets
  foreach corner {slow fast} {
    read_spef -corner $corner $align_spef
  }
  foreach name $estimated_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Mean latency of each clock's register clock pins, SRAMs apart, in ps,
# as in flow/scripts/clock_report.tcl; returns hclk - clk at SS and FF
proc fabric_gaps {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend values [expr {[dict get $corners $corner] * 1e12}] }
      }
      if {[llength $values] == 0} { error "eco_align: no $clock latency at $corner" }
      dict set sums $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set gaps {}
  foreach corner {slow fast} {
    dict set gaps $corner [expr {[dict get $sums hclk $corner] - [dict get $sums clk $corner]}]
  }
  return $gaps
}

proc gap_score {slow fast} {
  global tolerance
  return [expr {max(abs($slow) / [dict get $tolerance slow], abs($fast) / [dict get $tolerance fast])}]
}

proc describe {gaps} {
  return [format "hclk - clk %+.1f ps at SS, %+.1f ps at FF" [dict get $gaps slow] [dict get $gaps fast]]
}

# The delay chain from the port
proc fabric_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm hclk] getNet]
  while {1} {
    set next ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[string match "hclk_delay_*" [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq "" || $loads != 1} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# Worst shift hold over the paths that start or end on hclk, in ps
proc worst_hold {args} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay min {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc shift_hold {} {
  read_shift_repair_sdc
  read_extracted
  set holds [list [worst_hold -from [get_clocks hclk]] [worst_hold -to [get_clocks hclk]] [worst_hold]]
  read_sdc flow/constraints/func.sdc
  read_extracted
  return $holds
}

# Measure before the edit
read_extracted
# The port budgets of func.sdc follow the mean register clock arrival, taken
# when the SDC is read: read it again now that the wires are in.
read_sdc flow/constraints/func.sdc
report_slack 5_5_align_before
sta::worst_slack_cmd max
set gaps_before [fabric_gaps]
set score_before [gap_score [dict get $gaps_before slow] [dict get $gaps_before fast]]
lassign [shift_hold] from_before to_before all_before
puts "eco_align: before, [describe $gaps_before], score [format %.2f $score_before]"
puts [format "eco_align: shift hold before: from hclk %.1f ps, to hclk %.1f ps, all %.1f ps" \
  $from_before $to_before $all_before]

# Take a cell out of the chain, joining its output's load to the net of the
# first chain cell; returns what restore_cell needs to put it back
proc bypass_cell {inst kept_net} {
  set record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set out_net [[$inst findITerm Y] getNet]
  lappend record [$out_net getName]
  set next_iterm ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { set next_iterm $iterm }
  }
  set next_inst [$next_iterm getInst]
  set held [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  $next_iterm disconnect
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $next_iterm connect $kept_net
  $next_inst setDoNotTouch $held
  lappend record [$next_inst getName]
  return $record
}

proc restore_cell {record kept_net} {
  global estimated_nets
  lassign $record name master x y orient out_name next_name
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $out_name]
  $net setSigType CLOCK
  set next_inst [$block findInst $next_name]
  set held [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  set next_iterm [$next_inst findITerm A]
  $next_iterm disconnect
  $next_iterm connect $net
  $next_inst setDoNotTouch $held
  [$inst findITerm A] connect $kept_net
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  lappend estimated_nets $out_name
  est::estimate_parasitic_net [get_nets $out_name]
  est::estimate_parasitic_net [get_nets [$kept_net getName]]
}

# Take cells out one at a time
# Cells 2 to n-1 of the chain can go: the first keeps the port's net and the
# last the tree root's input net. Each step takes out the chain's second
# cell, so that the first cell's output net drives the cell after it, and
# measures the gap with est's estimate of that net. The first step is made
# if the gap lies outside 90% of a tolerance, as in the swap stage. The
# chain's cells are alike and a few um apart, so each later step is
# predicted from the change that the last one made, and made only if the
# prediction lowers the score by 0.05 or more. A step whose measured score
# is not 0.05 lower is undone.
set chain [fabric_chain]
if {[llength $chain] < 3} { error "eco_align: the hclk delay chain has [llength $chain] cells, 3 or more expected" }
puts "eco_align: chain of [llength $chain] cells: [lmap inst $chain {list [$inst getName] [[$inst getMaster] getName]}]"
set kept_net [[[lindex $chain 0] findITerm Y] getNet]
set removed {}
set edited 0
set gaps $gaps_before
set score $score_before
set step_change {}
while {[llength [fabric_chain]] >= 3} {
  if {[dict size $step_change] == 0} {
    if {$score <= 0.9} break
  } else {
    set slow [expr {[dict get $gaps slow] + [dict get $step_change slow]}]
    set fast [expr {[dict get $gaps fast] + [dict get $step_change fast]}]
    puts [format "eco_align: next step predicted hclk - clk %+.1f ps at SS, %+.1f ps at FF, score %.2f" \
      $slow $fast [gap_score $slow $fast]]
    if {[gap_score $slow $fast] > $score - 0.05} break
  }
  if {!$edited} {
    global_route -start_incremental
    if {[$kept_net getWire] ne "NULL"} { odb::dbWire_destroy [$kept_net getWire] }
    lappend estimated_nets [$kept_net getName]
    set edited 1
  }
  set record [bypass_cell [lindex [fabric_chain] 1] $kept_net]
  est::estimate_parasitic_net [get_nets [$kept_net getName]]
  set new_gaps [fabric_gaps]
  set new_score [gap_score [dict get $new_gaps slow] [dict get $new_gaps fast]]
  puts "eco_align: [lindex $record 0] taken out: [describe $new_gaps], score [format %.2f $new_score]"
  if {$new_score > $score - 0.05} {
    restore_cell $record $kept_net
    puts "eco_align: [lindex $record 0] put back"
    break
  }
  foreach corner {slow fast} {
    dict set step_change $corner [expr {[dict get $new_gaps $corner] - [dict get $gaps $corner]}]
  }
  set gaps $new_gaps
  set score $new_score
  lappend removed [lindex $record 0]
}

if {$edited} {
  puts "eco_align: took out [llength $removed] cells ([join $removed {, }])"

  # Measure the edit on the extracted wires, with est's estimate of the one
  # changed net
  read_extracted
  read_sdc flow/constraints/func.sdc
  sta::worst_slack_cmd max
  set gaps_after [fabric_gaps]
  set score_after [gap_score [dict get $gaps_after slow] [dict get $gaps_after fast]]
  lassign [shift_hold] from_after to_after all_after
  puts "eco_align: after, [describe $gaps_after], score [format %.2f $score_after]"
  puts [format "eco_align: shift hold after: from hclk %.1f ps, to hclk %.1f ps, all %.1f ps" \
    $from_after $to_after $all_after]
  if {$score_after > 1.0} {
    error "eco_align: the gap after the edit, [describe $gaps_after], lies outside the tolerances"
  }
  foreach {what before after} [list "from hclk" $from_before $from_after "to hclk" $to_before $to_after] {
    if {$after < min($before, $align_hold_margin)} {
      error [format "eco_align: shift hold %s %.1f ps after the edit (%.1f ps before), under the margin of %.1f ps" \
        $what $after $before $align_hold_margin]
    }
  }

  # Route the changed net
  global_route -end_incremental
  # On the routed block the detailed router can stop at DRT-1231, a pin
  # without an access point, on a net that the edit did not touch (r28's
  # first pass: u_pilot/bank[178]'s SE pin). The wires of that pin's net
  # come off and the router runs again, at most three times; after that
  # the wires come off every signal net and the block is routed again from
  # its global routes, as in the repair stage.
  set drc_report $flow_build/reports/5_5_align_drc.rpt
  set freed {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $flow_build/reports/5_5_align_maze.log \
        -or_seed 1 -drc_report_iter_step 10 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      error "eco_align: the detailed router stopped: $message"
    }
    if {$attempt <= 3} {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco_align: DRT-1231 names $pin_name, whose instance is not found" }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend freed [$net getName]
      puts "eco_align: DRT-1231 at $pin_name, the wires of [$net getName] come off, attempt $attempt"
    } else {
      set cleared 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      lappend freed "all $cleared"
      puts "eco_align: DRT-1231 at $pin_name again, wires taken off all $cleared signal nets, attempt $attempt"
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco_align: $violations violations left in $drc_report"
  if {![design_is_routed]} {
    error "eco_align: some nets are not routed"
  }
} else {
  set violations 0
  set gaps_after $gaps_before
  set score_after $score_before
  set from_after $from_before
  set to_after $to_before
  set all_after $all_before
  puts "eco_align: no cell taken out, the chain stays as it is"
}
write_db $align_db_out

# Report on the extracted wires
set out [open $flow_build/reports/5_5_align.txt w]
puts $out "cells_taken_out [llength $removed]"
foreach name $removed { puts $out "taken_out $name" }
puts $out [format "before_extracted %s, score %.2f" [describe $gaps_before] $score_before]
puts $out [format "after_estimated %s, score %.2f" [describe $gaps_after] $score_after]
puts $out [format "shift_hold_before from_hclk %.1f to_hclk %.1f all %.1f" $from_before $to_before $all_before]
puts $out [format "shift_hold_after_estimated from_hclk %.1f to_hclk %.1f all %.1f" $from_after $to_after $all_after]
puts $out "router_violations $violations"
if {[info exists freed]} { puts $out "wires_freed_for_drt_1231 [llength $freed] $freed" }
if {$edited} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_build/5_5_align.spef
  set align_spef $flow_build/5_5_align.spef
  set estimated_nets {}
  read_extracted
  read_sdc flow/constraints/func.sdc
  sta::worst_slack_cmd max
  set gaps_final [fabric_gaps]
  lassign [shift_hold] from_final to_final all_final
  puts $out [format "after_extracted %s, score %.2f" [describe $gaps_final] \
    [gap_score [dict get $gaps_final slow] [dict get $gaps_final fast]]]
  puts $out [format "shift_hold_after_extracted from_hclk %.1f to_hclk %.1f all %.1f" $from_final $to_final $all_final]
  puts "eco_align: extracted, [describe $gaps_final]"
}
close $out
read_sdc flow/constraints/func.sdc
read_extracted
report_slack 5_5_align
stage_done align $start
