# Scan chain tracing

# Clock port of a register
# Clock gates, buffers and inverter pairs lie between a port and its
# registers. An odd number of inverters gives the port with a trailing "~".
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set name [[lindex [$net getBTerms] 0] getName]
      return [expr {$inverted ? "$name~" : $name}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master -> kind]} {
      if {[string match *INV $kind]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan loads reached from a net
# Repair buffers, inverters and lock-up latches are followed. The result is a
# list of {kind object inverted lockups}, with kind "si" for a scan input and
# "port" for a scan_out port. Functional loads and ports are passed over.
proc scan_net_loads {net inverted lockups} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted $lockups]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list si $inst $inverted $lockups]
      continue
    }
    set output ""
    set step_inverted $inverted
    set step_lockups $lockups
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set output Y
    } elseif {[string match INV* $master] && $pin eq "A"} {
      set output Y
      set step_inverted [expr {!$inverted}]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      set output Q
      incr step_lockups
    }
    if {$output eq ""} continue
    set next [[$inst findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[scan_net_loads $next $step_inverted $step_lockups]
    }
  }
  return $found
}

# Walk chain index from scan_in to scan_out
# Returns a dict with ok, length, inverted, lockups, domains, unlatched, flops
# and error. The scan flops drive the chain from QN, so every flop inverts.
# domains lists the clock ports in chain order, and unlatched counts the
# changes of clock port without a lock-up latch between the two flops.
proc scan_chain_walk {block index limit} {
  set result [dict create ok 0 length 0 inverted 0 lockups 0 domains {} unlatched 0 flops {} error ""]
  set in [$block findBTerm "scan_in\[$index\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    dict set result error "scan_in\[$index\] has no net"
    return $result
  }
  set net [$in getNet]
  set inverted 0
  set lockups 0
  set flops {}
  set domains {}
  set unlatched 0
  set previous_lockups 0
  while {1} {
    set loads [scan_net_loads $net $inverted $lockups]
    set steps {}
    set ports {}
    foreach load $loads {
      if {[lindex $load 0] eq "si"} {
        lappend steps $load
      } else {
        lappend ports $load
      }
    }
    if {[llength $steps] > 1} {
      dict set result error "fork after [llength $flops] flops into [llength $steps] scan inputs"
      break
    }
    if {[llength $steps] == 1} {
      if {[llength $ports] > 0} {
        dict set result error "scan_out port inside the chain after [llength $flops] flops"
        break
      }
      lassign [lindex $steps 0] kind inst inverted lockups
      lappend flops [$inst getName]
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      if {[llength $domains] > 0 && $root ne [lindex $domains end]} {
        if {$lockups == $previous_lockups} { incr unlatched }
      }
      if {[llength $domains] == 0 || $root ne [lindex $domains end]} {
        lappend domains $root
      }
      set previous_lockups $lockups
      if {[llength $flops] > $limit} {
        dict set result error "chain longer than $limit flops, a loop"
        break
      }
      set net [[$inst findITerm QN] getNet]
      set inverted [expr {!$inverted}]
      if {$net eq "NULL"} {
        dict set result error "QN of [$inst getName] unconnected"
        break
      }
      continue
    }
    if {[llength $ports] != 1 && [llength $flops] == 0} {
      dict set result error "scan_in\[$index\] reaches no scan flop"
      break
    }
    if {[llength $ports] != 1} {
      dict set result error "chain ends after [llength $flops] flops without reaching scan_out"
      break
    }
    lassign [lindex $ports 0] kind bterm inverted lockups
    if {[$bterm getName] ne "scan_out\[$index\]"} {
      dict set result error "chain ends on [$bterm getName]"
      break
    }
    if {[llength $flops] == 0} {
      dict set result error "no flop between scan_in and scan_out"
      break
    }
    dict set result ok 1
    break
  }
  dict set result length [llength $flops]
  dict set result inverted $inverted
  dict set result lockups $lockups
  dict set result domains $domains
  dict set result unlatched $unlatched
  dict set result flops $flops
  return $result
}

# Manhattan wire along an ordered list, in um
proc scan_wire_um {items dbu} {
  set total 0
  set previous {}
  foreach item $items {
    lassign $item inst x y
    if {$previous ne {}} {
      set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [expr {double($total) / $dbu}]
}

# Instance name as the netlist writes it
proc scan_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}
