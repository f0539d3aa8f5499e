# Shared settings of the stages after placement

source flow/scripts/load.tcl
file mkdir $flow_build/reports $flow_build/results

# Cells that repair may not use, as in placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Physical-only cells, left out of the netlist and the cell counts
set physical_cells {TAPCELL_* FILLER* DECAP*}

proc stage_setup {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

  # Estimate clock wires on M5
  # The platform estimates clock wires at 51 ohm/um, about M2. The tree runs
  # on M4 and M5, which have about 20 ohm/um.
  set_wire_rc -clock -layer M5
}

# Setup and hold at each corner, in ps
proc report_slack {stage} {
  global flow_build
  set out [open $flow_build/reports/${stage}_slack.txt w]
  foreach scene [sta::scenes] {
    set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    set line [format "%s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
      $stage $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    puts $out $line
  }
  close $out
}

proc physical_only {master} {
  global physical_cells
  foreach pattern $physical_cells {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

proc stage_done {stage start} {
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set block [ord::get_db_block]
  puts [format "%s: done in %.1f minutes, %d instances" $stage $minutes [llength [$block getInsts]]]
}

# Cells of the clock networks
# Walks from the clock ports through buffers, inverters, delay cells and
# clock gates, and stops at registers and SRAMs.
proc clock_network_insts {} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!(([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK"))} continue
      if {[dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [dict values $found]
}

# Input port buffers, dont_touch or free
# They are dont_touch so that no repair removes one, but hold repair must
# insert its buffers after them, which a dont_touch load forbids (RSZ-3009).
proc port_buffers_dont_touch {value} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch $value }
    }
  }
}

# Shift mode for hold repair
# read_sdc adds to what the session holds, so the crossing exceptions of the
# functional SDC read before stay and hide the hclk to clk paths, which the
# shift mode times (r15: 271 endpoints at -284.7 ps that repair did not see).
# scan_en is left free, since held high it turns off the data pin checks of
# the scan flops, which sign-off times too.
proc read_shift_repair_sdc {} {
  read_sdc flow/constraints/shift.sdc
  foreach {from to} {hclk clk clk hclk} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  unset_case_analysis [get_ports scan_en]
}

# Mean latency of a clock over a sample of its register clock pins, in ps
proc mean_latency {clock {corner slow}} {
  set pins [all_registers -clock $clock -clock_pins]
  set step [expr {max(1, [llength $pins] / 300)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set vertex [lindex [[lindex $pins $index] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $arrivals $clock $corner]} {
      set sum [expr {$sum + [dict get $arrivals $clock $corner]}]
      incr count
    }
  }
  return [expr {$count > 0 ? 1e12 * $sum / $count : 0.0}]
}

# Delay the hclk tree to the clk latency
# In the shift mode both clock ports carry one tester clock, so a tree that
# lies ahead of the other puts hold misses on every crossing path. Hold
# buffers ahead of the hclk root close the gap. Whole HB4xp67 cells left
# 19 ps at SS and 28 ps at FF on r16's trees, because a cell gives less of
# its delay at FF than the register tree does, so each step takes the cell
# that brings the gaps at both corners closest to zero, weighted by the
# tolerance of each corner, and measures again. The tolerances are those
# of flow/scripts/check_clock_balance.py. The cells sit together at the
# root, so their nets are left without parasitics rather than estimating
# every net again, which took 90 s a step and after routing would replace
# the extracted wires.
proc align_fabric_clock {} {
  set block [ord::get_db_block]
  set tolerance {slow 40.0 fast 25.0}
  # Delay of each cell ahead of the root at SS and FF, in ps
  set cells {
    HB4xp67_ASAP7_75t_L {70.0 40.0}
    HB3xp67_ASAP7_75t_L {55.0 31.0}
    HB2xp67_ASAP7_75t_L {40.0 23.0}
    HB1xp67_ASAP7_75t_L {27.0 15.0}
  }
  set added 0
  set new_cells {}
  set first 1
  while {[$block findInst hclk_delay_$first] ne "NULL"} { incr first }
  for {set step 0} {$step < 12} {incr step} {
    sta::worst_slack_cmd max
    set gaps {}
    foreach corner {slow fast} {
      dict set gaps $corner [expr {[mean_latency clk $corner] - [mean_latency hclk $corner]}]
    }
    set score [expr {max(abs([dict get $gaps slow]) / [dict get $tolerance slow],
                         abs([dict get $gaps fast]) / [dict get $tolerance fast])}]
    puts [format "align_fabric_clock: clk - hclk mean latency %.1f ps at SS, %.1f ps at FF, %d cells" \
      [dict get $gaps slow] [dict get $gaps fast] $added]
    set best ""
    set best_score $score
    dict for {master delays} $cells {
      lassign $delays slow_delay fast_delay
      set trial [expr {max(abs([dict get $gaps slow] - $slow_delay) / [dict get $tolerance slow],
                           abs([dict get $gaps fast] - $fast_delay) / [dict get $tolerance fast])}]
      if {$trial < $best_score - 0.05} {
        set best $master
        set best_score $trial
      }
    }
    if {$best eq ""} break

    # Insert the cell between the port and the tree
    set loads {}
    foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set index [expr {$first + $added}]
    set net [[lindex $loads 0] getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $best] hclk_delay_$index]
    set delayed [odb::dbNet_create $block hclk_delay_${index}_net]
    $delayed setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    incr added
  }

  # Hold the cells from repair
  # A dont_touch cell cannot be moved off the port net, so this waits until
  # every cell is in.
  foreach cell $new_cells { $cell setDoNotTouch 1 }
  return $added
}
