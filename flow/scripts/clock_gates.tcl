# Clock gate hoisting and cloning

# The tree builder takes each clock gate as one sink and builds a tree of its
# own below it, so a gate that clocks 1,608 flops, or sits behind another
# gate, puts its flops hundreds of ps after the ungated ones. Here every gate
# is moved onto the root clock net and split into clones of at most 16 flops
# within 30 um, placed among their flops. The tree is then built on the root
# nets alone, and every gated flop is one gate below a leaf of the register
# tree. The clones share their enable and test enable nets, so each flop sees
# the same enable as before.

set clock_gate_group 16
set clock_gate_master [[ord::get_db] findMaster [clock_cell ICGx3]]
set clock_gate_span [expr {30 * [[ord::get_db_block] getDefUnits]}]
set enable_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_L]
set block [ord::get_db_block]

proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
  }
  return ""
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Split sinks into groups by halving along the longer side
# A group wider than the span is halved again, because a gate that drives
# flops spread over a unit breaks the clock slew limit.
proc split_sinks {sinks count} {
  global clock_gate_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1} {
    if {$width + $height <= $clock_gate_span || [llength $sinks] < 4} { return [list $sinks] }
    set count 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set first_count [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $first_count) / $count}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                 [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# A gate of an SRAM goes 3 um left of its clock pin, where the SRAM's own
# clock buffer went before release 1.1; the macro's origin lies far from it.
proc sink_location {sink} {
  set inst [$sink getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [lrange [$sink getAvgXY] 1 2] x y
    return [list [expr {$x - 3 * [[ord::get_db_block] getDefUnits]}] $y]
  }
  return [$inst getLocation]
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [sink_location $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Collect the gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
puts "clock_gates: [llength $gates] clock gates"

# Hoist gates that sit behind another gate
# The child's enable becomes its own enable AND the parent's enable or test
# enable, which is exactly the condition under which both gates open.
set hoisted 0
foreach gate $gates {
  set clock_net [[$gate findITerm CLK] getNet]
  set parent [gate_driver $clock_net]
  if {$parent eq ""} continue
  if {[gate_driver [[$parent findITerm CLK] getNet]] ne ""} {
    error "clock_gates: [$parent getName] is itself behind a gate"
  }
  set name [$gate getName]
  set enable_iterm [$gate findITerm ENA]
  set child_enable [$enable_iterm getNet]
  set joined [odb::dbNet_create $block ${name}_joined_enable]
  set cell [odb::dbInst_create $block $enable_master ${name}_enable]
  [$cell findITerm A1] connect [[$parent findITerm ENA] getNet]
  [$cell findITerm A2] connect [[$parent findITerm SE] getNet]
  [$cell findITerm B] connect $child_enable
  [$cell findITerm Y] connect $joined
  $enable_iterm disconnect
  $enable_iterm connect $joined
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$parent findITerm CLK] getNet]
  lassign [$gate getLocation] x y
  place_at $cell $x $y
  incr hoisted
}
puts "clock_gates: $hoisted gates hoisted onto the root clock"

# Clone the gates by location
set clones 0
foreach gate $gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] == 0} {
    error "clock_gates: $name clocks nothing"
  }
  $gate swapMaster $clock_gate_master
  set count [expr {([llength $sinks] + $clock_gate_group - 1) / $clock_gate_group}]
  set groups [split_sinks $sinks $count]
  place_at $gate {*}[centroid [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block $clock_gate_master ${name}_clone$index]
    set clone_net [odb::dbNet_create $block ${name}_clone${index}_gclk]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    place_at $clone {*}[centroid $group]
    incr clones
  }
}
puts "clock_gates: $clones clones added, at most $clock_gate_group flops a gate"
