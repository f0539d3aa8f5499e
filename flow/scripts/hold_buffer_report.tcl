# Hold repair buffers by load

set db_file $::env(HB_DB)
set report_file $::env(HB_REPORT)
read_db $db_file
set block [ord::get_db_block]
puts "hold_buffer_report: $db_file"

# Name each clock net after its port
# The walk passes buffers, inverters, delay cells and clock gates, as
# clock_network_insts in backend.tcl does.
set clock_of {}
set nets {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    dict set clock_of [[$bterm getNet] getName] $port
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set port [dict get $clock_of [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!(([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK"))} continue
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $clock_of [$next getName]]} continue
      dict set clock_of [$next getName] $port
      lappend nets $next
    }
  }
}
puts "hold_buffer_report: [dict size $clock_of] clock nets traced from clk and hclk"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers
# Each load is a pair: kind (pin or port) and the database object.
proc far_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { set loads [concat $loads [far_loads $output]] }
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
  }
  return $loads
}

# Class of a load, in order of precedence
# The lock-up latch sits only on a chain, so its D pin counts as a link.
set classes {chain data sram port other}
set class_titles {chain "chain link (SI)" data "functional D" sram "SRAM input" port "port" other "other cell input"}
proc load_class {load} {
  lassign $load kind object
  if {$kind eq "port"} { return port }
  set master [[$object getInst] getMaster]
  set cell [$master getName]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} { return sram }
  if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} { return chain }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && $pin eq "D"} { return data }
  return other
}

# Cell that launches onto a net, looking back through buffers
# Returns the instance, or port or none.
proc launch_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : "none"}]
    }
    if {![is_buffer $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# Group and clocks of a chain link: same net, other net or no flop
proc link_key {launch capture} {
  global clock_of
  set capture_clock none
  set capture_net [[$capture findITerm CLK] getNet]
  if {$capture_net ne "NULL" && [dict exists $clock_of [$capture_net getName]]} {
    set capture_clock [dict get $clock_of [$capture_net getName]]
  }
  if {$launch in {port none}} {
    return [list "no flop" $launch $capture_clock]
  }
  set clock_pin [$launch findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list "no flop" none $capture_clock]
  }
  set launch_net [$clock_pin getNet]
  set launch_clock none
  if {[dict exists $clock_of [$launch_net getName]]} { set launch_clock [dict get $clock_of [$launch_net getName]] }
  set group [expr {$launch_net eq $capture_net ? "same net" : "other net"}]
  return [list $group $launch_clock $capture_clock]
}

# Classify each hold buffer
# Clock balancing cells are HB cells too, named clock_delay_* and
# hclk_delay_*, and are left out by name. Any other HB cell is counted apart.
set count 0
set area 0.0
set balancing 0
set other_hb 0
set dbu [$block getDefUnits]
foreach class $classes {
  set buffers($class) 0
  set area_of($class) 0.0
  set mixed($class) 0
  foreach source {port clk hclk logic} { set from($class,$source) 0 }
}
set cells {}
set buffered_links {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {[regexp {(^|/)(clock|hclk)_delay_[0-9]+$} [$inst getName]]} {
      incr balancing
    } elseif {[string match HB* $cell]} {
      incr other_hb
    }
    continue
  }
  incr count
  dict incr cells [regsub {_ASAP7.*} $cell {}]
  set cell_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]

  # Find what it drives
  set found {}
  set capture ""
  set output [[$inst findITerm Y] getNet]
  foreach load [expr {$output eq "NULL" ? {} : [far_loads $output]}] {
    set load_class [load_class $load]
    if {$load_class eq "chain" && $capture eq ""} { set capture [[lindex $load 1] getInst] }
    if {$load_class ni $found} { lappend found $load_class }
  }
  set class other
  foreach candidate [lreverse $classes] {
    if {$candidate in $found} { set class $candidate }
  }
  incr buffers($class)
  set area_of($class) [expr {$area_of($class) + $cell_area}]
  if {[llength $found] > 1} { incr mixed($class) }

  # Find what launches into it
  # A flop counts by its clock; a gate, an SRAM or a flop off the clock
  # trees counts as logic.
  set launch [launch_of [[$inst findITerm A] getNet]]
  set source logic
  if {$launch eq "port"} {
    set source port
  } elseif {$launch ne "none" && [$launch findITerm CLK] ne "NULL" && [[$launch findITerm CLK] getNet] ne "NULL"} {
    set clock_net [[[$launch findITerm CLK] getNet] getName]
    if {[dict exists $clock_of $clock_net]} { set source [dict get $clock_of $clock_net] }
  }
  incr from($class,$source)
  if {$class eq "chain"} { dict incr buffered_links [link_key $launch $capture] }
}
puts "hold_buffer_report: $count hold buffers classified"

# Group every chain link, buffered or not
set all_links {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDF|DLL)} $cell]} continue
  set link_pin [$inst findITerm [expr {[string match SDF* $cell] ? "SI" : "D"}]]
  if {$link_pin eq "NULL" || [$link_pin getNet] eq "NULL"} continue
  dict incr all_links [link_key [launch_of [$link_pin getNet]] $inst]
}

# Write the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
proc say {line} {
  global out
  puts "hold_buffer_report: $line"
  puts $out $line
}
set cell_list {}
foreach {cell cell_count} [lsort -stride 2 $cells] { lappend cell_list "$cell $cell_count" }
say [format "%d hold buffers, %.1f um2 (%s), %d clock balancing cells and %d other HB cells left out" \
  $count $area [join $cell_list ", "] $balancing $other_hb]
say ""
say [format "%-18s %8s %10s %7s %6s %6s %6s %6s" class buffers area_um2 mixed port clk hclk logic]
foreach class $classes {
  say [format "%-18s %8d %10.1f %7d %6d %6d %6d %6d" [dict get $class_titles $class] $buffers($class) \
    $area_of($class) $mixed($class) $from($class,port) $from($class,clk) $from($class,hclk) $from($class,logic)]
}
say [format "%-18s %8d %10.1f" total $count $area]
say "mixed: also drives loads of a later class; port to logic: what launches into the buffer, through buffers"
say ""
say [format "%-12s %-7s %-7s %8s %8s" "chain link" launch capture buffered all]
set same 0
foreach key [lsort [dict keys [dict merge $all_links $buffered_links]]] {
  lassign $key group launch_clock capture_clock
  set buffered [expr {[dict exists $buffered_links $key] ? [dict get $buffered_links $key] : 0}]
  set links [expr {[dict exists $all_links $key] ? [dict get $all_links $key] : 0}]
  if {$group eq "same net"} { incr same $buffered }
  say [format "%-12s %-7s %-7s %8d %8d" $group $launch_clock $capture_clock $buffered $links]
}
say [format "buffered chain links: %d, %d with both flops on the same clock net, %d across groups or from no flop" \
  $buffers(chain) $same [expr {$buffers(chain) - $same}]]
close $out
puts "hold_buffer_report: written to $report_file"
