# Scan chain order by clock group

source flow/scripts/scan_chains.tcl

# Order the flops of one clock domain in a chain
# Flops that share a clock net follow each other, so that only the links
# between groups see the skew of the tree. Groups are taken nearest first from
# the end of the chain so far, and within a group flop by flop.
proc scan_group_order {items x y} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set centres [dict create]
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $members {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_distance 0
    dict for {group centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    dict unset centres $best
    while {[llength $members] > 0} {
      set pick 0
      set pick_distance -1
      set index 0
      foreach item $members {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
          set pick $index
          set pick_distance $distance
        }
        incr index
      }
      set item [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $item
      set x [lindex $item 1]
      set y [lindex $item 2]
    }
  }
  return $order
}

# Count the links between flops on different clock nets
proc scan_group_changes {items} {
  set changes 0
  for {set index 1} {$index < [llength $items]} {incr index} {
    if {[lindex $items $index 3] ne [lindex $items [expr {$index - 1}] 3]} { incr changes }
  }
  return $changes
}

# Centre of an instance
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set report_file $::env(FLOW_BUILD)/reports/scan_chains.txt
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr total }
  }
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} { incr count }
  if {$count == 0} {
    error "scan_reorder: no scan_in ports"
  }

  set rows {}
  set orders {}
  set before_changes 0
  set after_changes 0
  set before_wire 0.0
  set after_wire 0.0
  set removed 0
  for {set index 0} {$index < $count} {incr index} {
    set walk [scan_chain_walk $block $index $total]
    if {![dict get $walk ok]} {
      error "scan_reorder: chain $index does not trace before reordering, [dict get $walk error]"
    }

    # Split the chain into its clock domains
    # The hclk flops lead, behind the port buffer, and one lock-up latch
    # separates them from the clk flops. Each part keeps its own ends.
    set parts {}
    set part {}
    set part_root ""
    foreach name [dict get $walk flops] {
      set inst [$block findInst $name]
      set clock_net [[$inst findITerm CLK] getNet]
      set root [scan_clock_root $clock_net]
      if {$part ne {} && $root ne $part_root} {
        lappend parts $part
        set part {}
      }
      set part_root $root
      lassign [scan_centre $inst] x y
      lappend part [list $inst $x $y [$clock_net getName]]
    }
    lappend parts $part
    if {[llength $parts] > 2} {
      error "scan_reorder: chain $index changes clock domain [expr {[llength $parts] - 1}] times"
    }

    # Take the old links apart
    # Each part starts on the net at its first scan input and ends on the pin
    # that its last flop drives: the lock-up latch or the scan_out buffer.
    # Repair buffers left on the old links lose their loads and go.
    set starts {}
    set chain_buffers {}
    foreach part $parts {
      set first [lindex $part 0 0]
      lappend starts [[$first findITerm SI] getNet]
    }
    set ends {}
    for {set number 0} {$number < [llength $parts]} {incr number} {
      set last [lindex $parts $number end 0]
      if {$number + 1 < [llength $parts]} {
        set latch [$block findInst "scan_lockup_$index"]
        if {$latch eq "NULL"} {
          error "scan_reorder: chain $index changes domain without scan_lockup_$index"
        }
        lappend ends [$latch findITerm D]
      } else {
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match "scan_out_buffer_*" [$driver getName]]} {
          error "scan_reorder: scan_out\[$index\] is not driven by its port buffer"
        }
        lappend ends [$driver findITerm A]
      }
    }
    foreach part $parts {
      foreach item [lrange $part 1 end] {
        set net [[[lindex $item 0] findITerm SI] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { lappend chain_buffers $driver }
          }
        }
      }
    }
    foreach iterm $ends {
      set net [$iterm getNet]
      foreach driver_pin [$net getITerms] {
        if {[$driver_pin isOutputSignal]} {
          set driver [$driver_pin getInst]
          if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { lappend chain_buffers $driver }
        }
      }
    }

    # Link each part in its new order
    set items_before {}
    set items_after {}
    for {set number 0} {$number < [llength $parts]} {incr number} {
      set part [lindex $parts $number]
      set net [lindex $starts $number]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver ne ""} {
        lassign [scan_centre $driver] x y
      } else {
        lassign [lrange [lindex $part 0] 1 2] x y
      }
      set order [scan_group_order $part $x $y]
      incr before_changes [scan_group_changes $part]
      incr after_changes [scan_group_changes $order]
      set items_before [concat $items_before $part]
      set items_after [concat $items_after $order]
      foreach item $order {
        set inst [lindex $item 0]
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [[$inst findITerm QN] getNet]
      }
      set end [lindex $ends $number]
      $end disconnect
      $end connect $net
    }
    set before_wire [expr {$before_wire + [scan_wire_um $items_before $dbu]}]
    set after_wire [expr {$after_wire + [scan_wire_um $items_after $dbu]}]

    # Move the scan_out buffer beside the new last flop
    lassign [lrange [lindex $items_after end] 1 2] x y
    [[lindex $ends end] getInst] setLocation $x $y
    [[lindex $ends end] getInst] setPlacementStatus PLACED

    # Remove repair buffers left without loads
    foreach buffer [lsort -unique $chain_buffers] {
      set output [$buffer findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
      }
    }

    # Trace the chain again
    set check [scan_chain_walk $block $index $total]
    foreach key {ok length inverted lockups unlatched} {
      if {[dict get $check $key] != [dict get $walk $key]} {
        error "scan_reorder: chain $index traces with $key [dict get $check $key] instead of\
          [dict get $walk $key] after reordering, [dict get $check error]"
      }
    }
    set items $items_after
    lappend rows [list $index [llength $items] [dict get $check inverted] [dict get $check lockups] \
      [expr {[llength $parts] > 1 ? [llength [lindex $parts 0]] : 0}] \
      [llength [lindex $parts end]] [format %.1f [scan_wire_um $items $dbu]] \
      [scan_plain_name [lindex $items 0 0]] [scan_plain_name [lindex $items end 0]]]
    lappend orders [lmap item $items {scan_plain_name [lindex $item 0]}]
  }

  # Write the chain report and the flop order again
  set report [open $report_file w]
  puts $report "# chain length inverted lockups hclk_flops clk_flops wire_um first last"
  foreach row $rows {
    puts $report [join $row " "]
  }
  close $report
  set report [open [file rootname $report_file]_flops.txt w]
  puts $report "# chain position flop"
  for {set index 0} {$index < $count} {incr index} {
    set position 0
    foreach name [lindex $orders $index] {
      puts $report "$index $position $name"
      incr position
    }
  }
  close $report
  puts [format "scan_reorder: %d chains, links between clock nets %d before and %d after, chain wire %.0f um\
    before and %.0f um after, %d chain buffers removed" $count $before_changes $after_changes $before_wire \
    $after_wire $removed]
}

scan_reorder
