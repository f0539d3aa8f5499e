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

# Threshold flavour of the clock network
# The tree buffers, the clock gates that the flow clones and the leaf
# drivers of the balancing step take this flavour; the delay cells of the
# balancing and alignment steps stay LVT, which gives more delay a cell.
# CLOCK_VT overrides it for an attempt (L or SL).
set clock_vt [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : "SL"}]
proc clock_cell {name} {
  global clock_vt
  return ${name}_ASAP7_75t_$clock_vt
}

# Hold the clock tree's buffers from later repair
# In r20 the setup repair at global route sized one root-to-leaf branch of
# the clk tree (8 buffers) to SLVT, which put the 8,000 flops below it 40 ps
# ahead of the rest: skew rose from 47.0 ps after the tree to 91.6 ps
# extracted. The clock gates stay free, so that repair can still buffer
# their enables; they are in the list of cells to avoid, so no repair sizes
# them.
proc hold_clock_tree {} {
  set held 0
  foreach inst [clock_network_insts] {
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "hold_clock_tree: $held clock buffers held from repair"
  return $held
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
