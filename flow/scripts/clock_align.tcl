# Clock tree alignment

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

# Take the delay cells between the hclk port and its tree off
# Each cell next to the port goes, and its loads move to the port net,
# until the port drives something else. Returns the count of cells taken off.
proc strip_fabric_delay {port_net} {
  set removed 0
  while {1} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set cell [[lindex $loads 0] getInst]
    if {![string match "hclk_delay_*" [$cell getName]]} break
    set delayed [[$cell findITerm Y] getNet]
    set next {}
    foreach iterm [$delayed getITerms] {
      if {[$iterm isInputSignal]} { lappend next $iterm }
    }
    set held {}
    foreach iterm $next {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    puts "align_fabric_clock: [$cell getName] ([[$cell getMaster] getName]) taken off to build the chain again"
    foreach iterm $next {
      $iterm disconnect
      $iterm connect $port_net
    }
    foreach inst $held { $inst setDoNotTouch 1 }
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    incr removed
  }
  if {$removed > 0} { est::estimate_parasitic_net [get_nets [$port_net getName]] }
  return $removed
}

# Delay the hclk tree to the clk latency
# In the shift mode both clock ports carry one tester clock, so a tree that
# lies ahead of the other puts hold misses on every crossing path. Hold
# buffers between the port and the hclk root close the gap. Whole HB4xp67
# cells left 19 ps at SS and 28 ps at FF on r16's trees, because a cell gives
# less of its delay at FF than the register tree does, so each step takes the
# cell that brings the gaps at both corners closest to zero, weighted by the
# tolerance of each corner, or takes off the cell next to the port, and
# measures again. The tolerances are those of flow/scripts/check_clock_balance.py.
# Only the two nets that a step changes are estimated again: left without
# parasitics, they made each cell look 15 ps short at SS, and r17's tree
# ended 56.5 ps late, while a full estimate takes 90 s a step and after
# routing would replace the extracted wires.
#
# With symmetric set, the chain is first taken off and built again of
# HB1xp67 cells alone. HB4xp67 is 17 ps slower to fall than to rise at SS
# (56.1 against 73.5 ps into 0.72 fF, from the kit's SS Liberty), HB3xp67 11
# and HB2xp67 6, against 1.2 ps for HB1xp67, so a chain of five HB4xp67 put
# the falling edge 85 ps after the rising one. The scan lockup latch on
# hclk opens on the falling edge, and in r21's tree stage it lay at 514.3 ps
# against 403.7 to 430.0 ps for the rest of hclk. The tree stage keeps the
# longer cells, which reach the aim in fewer steps on estimated wires; the
# repair after routing, whose new routes follow in any case, builds the
# chain again.
proc align_fabric_clock {{symmetric 0}} {
  set block [ord::get_db_block]
  set tolerance {slow 40.0 fast 25.0}
  # Delay of each cell ahead of the root at SS and FF, in ps
  if {$symmetric} {
    set cells {HB1xp67_ASAP7_75t_L {24.0 13.0}}
    set steps 30
  } else {
    set cells {
      HB4xp67_ASAP7_75t_L {60.0 33.0}
      HB3xp67_ASAP7_75t_L {48.0 27.0}
      HB2xp67_ASAP7_75t_L {36.0 20.0}
      HB1xp67_ASAP7_75t_L {24.0 13.0}
    }
    set steps 12
  }
  set port_net [[$block findBTerm hclk] getNet]
  set changes 0
  if {$symmetric} { incr changes [strip_fabric_delay $port_net] }
  for {set step 0} {$step < $steps} {incr step} {
    sta::worst_slack_cmd max
    set gaps {}
    foreach corner {slow fast} {
      dict set gaps $corner [expr {[mean_latency clk $corner] - [mean_latency hclk $corner]}]
    }
    set score [expr {max(abs([dict get $gaps slow]) / [dict get $tolerance slow],
                         abs([dict get $gaps fast]) / [dict get $tolerance fast])}]
    puts [format "align_fabric_clock: clk - hclk mean latency %.1f ps at SS, %.1f ps at FF, %d changes" \
      [dict get $gaps slow] [dict get $gaps fast] $changes]

    # Find the cell next to the port
    set loads {}
    set port_cell ""
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      if {[string match "hclk_delay_*" [[$iterm getInst] getName]]} { set port_cell [$iterm getInst] }
    }

    # Choose the step
    set best ""
    set best_score [expr {$score - 0.05}]
    dict for {master delays} $cells {
      lassign $delays slow_delay fast_delay
      set trial [expr {max(abs([dict get $gaps slow] - $slow_delay) / [dict get $tolerance slow],
                           abs([dict get $gaps fast] - $fast_delay) / [dict get $tolerance fast])}]
      if {$trial < $best_score} {
        set best $master
        set best_score $trial
      }
    }
    if {$port_cell ne "" && [llength $loads] == 1} {
      lassign [dict get $cells [[$port_cell getMaster] getName]] slow_delay fast_delay
      set trial [expr {max(abs([dict get $gaps slow] + $slow_delay) / [dict get $tolerance slow],
                           abs([dict get $gaps fast] + $fast_delay) / [dict get $tolerance fast])}]
      if {$trial < $best_score} {
        set best remove
        set best_score $trial
      }

      # Try the cell next to the port as another HB cell
      # The cells give more of their delay at SS than the tree does, so a gap
      # can lie between the steps of whole cells at both corners (r17 after
      # routing: -47.7 ps at SS and +4.0 ps at FF, where HB3xp67 in place of
      # an HB4xp67 gives about -35 and -2 ps).
      dict for {master delays} $cells {
        if {$master eq [[$port_cell getMaster] getName]} continue
        set trial [expr {max(abs([dict get $gaps slow] + $slow_delay - [lindex $delays 0]) / [dict get $tolerance slow],
                             abs([dict get $gaps fast] + $fast_delay - [lindex $delays 1]) / [dict get $tolerance fast])}]
        if {$trial < $best_score} {
          set best "swap $master"
          set best_score $trial
        }
      }
    }
    if {$best eq ""} break

    # Free the cells that the step reconnects
    set held {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    if {[string match "swap *" $best]} {

      # Change the cell next to the port
      set master [lindex $best 1]
      puts "align_fabric_clock: [$port_cell getName] ([[$port_cell getMaster] getName]) becomes $master"
      $port_cell setDoNotTouch 0
      $port_cell swapMaster [[ord::get_db] findMaster $master]
      est::estimate_parasitic_net [get_nets [$port_net getName]]
      est::estimate_parasitic_net [get_nets [[[$port_cell findITerm Y] getNet] getName]]
    } elseif {$best eq "remove"} {

      # Take off the cell next to the port
      set delayed [[$port_cell findITerm Y] getNet]
      set next {}
      foreach iterm [$delayed getITerms] {
        if {[$iterm isInputSignal]} { lappend next $iterm }
      }
      foreach iterm $next {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend held $inst
        }
      }
      set held [lsearch -all -inline -not -exact $held $port_cell]
      puts "align_fabric_clock: [$port_cell getName] ([[$port_cell getMaster] getName]) taken off"
      foreach iterm $next {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbInst_destroy $port_cell
      odb::dbNet_destroy $delayed
      est::estimate_parasitic_net [get_nets [$port_net getName]]
    } else {

      # Insert the cell between the port and the tree
      set index 1
      while {[$block findInst hclk_delay_$index] ne "NULL"} { incr index }
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $best] hclk_delay_$index]
      set delayed [odb::dbNet_create $block hclk_delay_${index}_net]
      $delayed setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$cell findITerm A] connect $port_net
      [$cell findITerm Y] connect $delayed
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend held $cell
      est::estimate_parasitic_net [get_nets [$port_net getName]]
      est::estimate_parasitic_net [get_nets [$delayed getName]]
    }
    foreach inst $held { $inst setDoNotTouch 1 }
    incr changes
  }
  return $changes
}
