# Clock group balancing

# After the tree, a flop behind a clock gate is one gate later than an
# ungated flop on a leaf of the same depth, and gates and leaves at the far
# ends of the tree lag the rest. Each group of sinks is delayed here towards
# the latest groups of its clock at the slow corner: a gate by buffers ahead
# of its clock pin, the ungated flops of a leaf net by buffers ahead of them,
# an SRAM by buffers ahead of its own clock buffer.
# The builder ignores set_clock_latency on pins, so this is done with cells.

set balance_rounds 3
set balance_tolerance 6.0
set gate_delay_cell BUFx2_ASAP7_75t_L
set leaf_delay_cell BUFx6f_ASAP7_75t_L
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

# Put a buffer ahead of some loads of a net
# This edits the database directly, because insert_buffer updates the
# parasitics of the whole clock network at each call, which took over 15
# minutes for the first thousand cells.
proc insert_delay {master_name loads name} {
  global block
  set iterms [lmap load $loads {sta::sta_to_db_pin $load}]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set buffered [odb::dbNet_create $block $name]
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
# The first round puts one cell ahead of each early group and measures what
# a cell adds. Later rounds put as many as the remaining gap needs.
set added 0
set step_gate 20.0
set step_leaf 20.0
set step_macro 20.0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set inserted 0
  dict for {key group} $groups {
    if {![dict exists $means $key]} continue
    set deficit [expr {[dict get $targets [dict get $group clock]] - [dict get $means $key]}]
    set step [set step_[dict get $group kind]]
    if {$deficit < max($balance_tolerance, 0.5 * $step)} continue

    if {[dict get $group kind] ne "leaf"} {
      set loads [list [dict get $group handle]]
      set cell $gate_delay_cell
    } else {
      set loads [dict get $group sinks]
      set cell $leaf_delay_cell
    }
    set cells [expr {$round == 1 ? 1 : max(1, int($deficit / $step + 0.5))}]
    for {set index 0} {$index < $cells} {incr index} {
      incr added
      insert_delay $cell $loads clock_delay_$added
    }
    dict set groups $key before [dict get $means $key]
    dict set groups $key cells $cells
    incr inserted
  }
  puts "clock_balance: round $round, $inserted groups delayed"
  if {$inserted == 0} break
  estimate_parasitics -placement

  # Learn the delay of one cell of each kind from this round
  set means [group_latencies $groups]
  foreach kind {gate leaf macro} {
    set sum 0.0
    set count 0
    dict for {key group} $groups {
      if {[dict get $group kind] ne $kind || ![dict exists $group before] || ![dict exists $means $key]} continue
      set sum [expr {$sum + [dict get $means $key] - [dict get $group before]}]
      incr count [dict get $group cells]
      dict unset groups $key before
    }
    if {$count > 0} { set step_$kind [expr {$sum / $count}] }
  }
  puts [format "clock_balance: a delay cell adds %.1f ps ahead of a gate, %.1f ps ahead of a leaf, %.1f ps ahead of an SRAM" \
    $step_gate $step_leaf $step_macro]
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
