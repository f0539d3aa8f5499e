# Clock group balancing

# After the tree, a flop behind a clock gate is one gate later than an
# ungated flop on a leaf of the same depth, and gates and leaves at the far
# ends of the tree lag the rest. Each group of sinks is delayed here towards
# the latest groups of its clock at the slow corner: a gate by cells ahead
# of its clock pin, the ungated flops of a leaf net by a BUFx6f ahead of them
# and cells ahead of that, an SRAM by cells ahead of its own clock buffer.
# The builder ignores set_clock_latency on pins, so this is done with cells.
#
# The delay cells are the kit's hold buffers HB1xp67 to HB4xp67, which give
# 21 to 55 ps into one clock pin at SS for 0.06 units of internal power each.
# In r15 chains of BUFx2 (16 ps each, 0.15 units) and BUFx6f (19 ps, 0.43
# units) took 6,778 cells and 19.5 mW, and their stacks gave the worst static
# drop of the grid.

set balance_rounds 3
set balance_tolerance 6.0
set leaf_driver_cell [clock_cell BUFx6f]
set leaf_driver_delay 19.0
# Delay of each cell into a light load at SS, in ps, longest first
set delay_cells {HB4xp67_ASAP7_75t_L 55.0 HB3xp67_ASAP7_75t_L 43.0 HB2xp67_ASAP7_75t_L 31.0 HB1xp67_ASAP7_75t_L 21.0}
set shortest_delay 21.0
set block [ord::get_db_block]

# Mean slow latency of each group, in ps
proc group_latencies {groups} {
  set by_pin {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} { dict set by_pin $pin [expr {[dict get $corners slow] * 1e12}] }
    }
  }
  set means {}
  dict for {key group} $groups {
    set sum 0.0
    set count 0
    foreach sink [dict get $group sinks] {
      if {[dict exists $by_pin $sink]} {
        set sum [expr {$sum + [dict get $by_pin $sink]}]
        incr count
      }
    }
    if {$count > 0} { dict set means $key [expr {$sum / $count}] }
  }
  return $means
}

# Put a cell ahead of some loads of a net
# This edits the database directly, because insert_buffer updates the
# parasitics of the whole clock network at each call, which took over 15
# minutes for the first thousand cells. The loads are database pins; the
# output net is named apart from the cell, so that no net bears an
# instance's name.
proc insert_delay {master_name iterms name} {
  global block
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Cells for a delay, longest first
# A cell is taken while what remains is at least its delay less a quarter of
# the shortest one, so a group ends within about 5 ps of its aim.
proc plan_delay {delay scale} {
  global delay_cells shortest_delay
  set plan {}
  set slack [expr {0.25 * $shortest_delay * $scale}]
  foreach {cell nominal} $delay_cells {
    while {$delay >= $nominal * $scale - $slack} {
      lappend plan $cell
      set delay [expr {$delay - $nominal * $scale}]
    }
  }
  return $plan
}

proc nominal_delay {cells} {
  global delay_cells
  set sum 0.0
  foreach cell $cells { set sum [expr {$sum + [dict get $delay_cells $cell]}] }
  return $sum
}

# Group the sinks by clock gate and by leaf net
set groups {}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_cell [expr {[llength $driver] == 1 ? [get_cells -of_objects $driver] : ""}]
    if {$driver_cell ne "" && [string match ICG* [get_property $driver_cell ref_name]]} {
      set key "gate [get_full_name $driver_cell]"
      if {![dict exists $groups $key]} {
        set handle [get_pins -of_objects $driver_cell -filter "direction == input && lib_pin_name == CLK"]
        dict set groups $key [dict create clock $clock kind gate handle $handle]
      }
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      # Delay an SRAM ahead of its own clock buffer, which keeps its slew
      set key "macro [get_full_name $net]"
      if {![dict exists $groups $key]} {
        set handle [get_pins -of_objects $driver_cell -filter "direction == input"]
        dict set groups $key [dict create clock $clock kind macro handle $handle]
      }
    } else {
      set key "leaf [get_full_name $net]"
      if {![dict exists $groups $key]} {
        dict set groups $key [dict create clock $clock kind leaf handle {}]
      }
    }
    lappend group_sinks($key) $pin
  }
}
foreach key [array names group_sinks] {
  dict set groups $key sinks $group_sinks($key)
}
puts "clock_balance: [dict size $groups] sink groups"

# Target each clock at its latest group of flops
# The target stays for every round, since groups that a cell takes past it
# would otherwise raise it each round. SRAMs follow the flops.
set means [group_latencies $groups]
set targets {}
foreach clock [lsort -unique [lmap {key group} $groups {dict get $group clock}]] {
  set values {}
  dict for {key group} $groups {
    if {[dict get $group clock] eq $clock && [dict get $group kind] ne "macro" && [dict exists $means $key]} {
      lappend values [dict get $means $key]
    }
  }
  set values [lsort -real $values]
  dict set targets $clock [lindex $values end]
  puts [format "clock_balance: %s groups from %.1f to %.1f ps, target %.1f ps" $clock \
    [lindex $values 0] [lindex $values end] [dict get $targets $clock]]
}

# Delay the early groups
# The first round aims at 70% of each gap with the nominal delays, and
# measures what the cells of each kind really add against those. Later
# rounds close what remains with the measured scale.
set added 0
set scale_gate 1.0
set scale_leaf 1.0
set scale_macro 1.0
set cell_counts {}
dict for {key group} $groups {
  if {[dict get $group kind] ne "leaf"} {
    dict set groups $key handle [sta::sta_to_db_pin [dict get $group handle]]
  }
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set inserted 0
  dict for {key group} $groups {
    if {![dict exists $means $key]} continue
    set kind [dict get $group kind]
    set scale [set scale_$kind]
    set deficit [expr {[dict get $targets [dict get $group clock]] - [dict get $means $key]}]
    if {$deficit < max($balance_tolerance, 0.75 * $shortest_delay * $scale)} continue
    set aim [expr {$round == 1 ? 0.7 * $deficit : $deficit}]

    # A leaf's flops get one strong cell of their own first
    set planned 0.0
    set cells {}
    if {$kind eq "leaf" && [dict get $group handle] eq ""} {
      incr added
      set driver [insert_delay $leaf_driver_cell [lmap sink [dict get $group sinks] {sta::sta_to_db_pin $sink}] \
        clock_delay_$added]
      dict set groups $key handle [$driver findITerm A]
      dict incr cell_counts $leaf_driver_cell
      set planned $leaf_driver_delay
      set aim [expr {$aim - $leaf_driver_delay * $scale}]
      lappend cells $leaf_driver_cell
    }
    foreach cell [plan_delay $aim $scale] {
      incr added
      insert_delay $cell [list [dict get $groups $key handle]] clock_delay_$added
      dict incr cell_counts $cell
      set planned [expr {$planned + [dict get $delay_cells $cell]}]
      lappend cells $cell
    }
    if {[llength $cells] == 0} continue
    dict set groups $key before [dict get $means $key]
    dict set groups $key planned $planned
    dict set groups $key cells [concat [expr {[dict exists $group cells] ? [dict get $group cells] : {}}] $cells]
    incr inserted
  }
  puts "clock_balance: round $round, $inserted groups delayed"
  if {$inserted == 0} break
  estimate_parasitics -placement

  # Learn what the nominal delays are worth for each kind from this round
  set means [group_latencies $groups]
  foreach kind {gate leaf macro} {
    set sum_added 0.0
    set sum_planned 0.0
    dict for {key group} $groups {
      if {[dict get $group kind] ne $kind || ![dict exists $group before] || ![dict exists $means $key]} continue
      set sum_added [expr {$sum_added + [dict get $means $key] - [dict get $group before]}]
      set sum_planned [expr {$sum_planned + [dict get $group planned]}]
      dict unset groups $key before
      dict unset groups $key planned
    }
    if {$sum_planned > 0} { set scale_$kind [expr {max(0.3, $sum_added / $sum_planned)}] }
  }
  puts [format "clock_balance: the cells give %.2f of their nominal delay ahead of a gate, %.2f at a leaf, %.2f ahead of an SRAM" \
    $scale_gate $scale_leaf $scale_macro]
}
dict for {cell count} $cell_counts {
  puts "clock_balance: $count $cell"
}

# Keep the delay cells from later repair
# This comes after the last round, because a dont_touch cell cannot take a
# new cell ahead of it.
for {set index 1} {$index <= $added} {incr index} {
  [$block findInst clock_delay_$index] setDoNotTouch 1
}
puts "clock_balance: $added delay cells in all"

# Report the groups after balancing
foreach clock [dict keys $targets] {
  set values {}
  dict for {key group} $groups {
    if {[dict get $group clock] eq $clock && [dict exists $means $key]} { lappend values [dict get $means $key] }
  }
  set values [lsort -real $values]
  puts [format "clock_balance: %s groups now from %.1f to %.1f ps" $clock [lindex $values 0] [lindex $values end]]
}
set late {}
dict for {key group} $groups {
  if {[dict exists $means $key] && [dict get $means $key] > [dict get $targets [dict get $group clock]] + $balance_tolerance} {
    lappend late [list [dict get $means $key] $key [llength [dict get $group sinks]]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
  puts [format "clock_balance: late %.1f ps, %s, %d sinks" {*}$entry]
}
puts "clock_balance: [llength $late] groups later than the target"
