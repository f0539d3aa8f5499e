# Scan chain stitching

source flow/scripts/scan_chains.tcl

# Order flops as a serpentine of columns
# Each item is {inst x y}. The columns are as wide as gives about equal wire
# along and across them. They run from the east when direction is west, and
# the first column runs north when start is bottom.
proc scan_serpentine {items direction {start bottom}} {
  if {[llength $items] < 2} {
    return $items
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1, $x1 - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1000, sqrt(3.0 * $width * $height / [llength $items]))}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set offset [expr {$direction eq "west" ? $x1 - $x : $x - $x0}]
    set index [expr {int($offset / $column)}]
    set along [expr {($index + ($start eq "top")) % 2 ? -$y : $y}]
    lappend keyed [list $index $along $item]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Move a scan input to a new net
proc scan_connect_si {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getModNet] ne "NULL"} {
    error "scan_stitch: [$inst getName]/SI is on a module net, stitching needs a flat netlist"
  }
  $iterm disconnect
  $iterm connect $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set report_file $::env(FLOW_BUILD)/reports/scan_chains.txt

  # Count the chain ports
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} { incr count }
  for {set index 0} {$index < $count} {incr index} {
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
      error "scan_stitch: no scan_out\[$index\]"
    }
  }
  if {$count == 0} {
    error "scan_stitch: no scan_in ports"
  }

  # Collect scan flops by clock port
  # Synchronizer stages kept their plain flops, so none may show up here, and
  # no chain can start or end on one.
  set domain_flops [dict create clk {} hclk {}]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set module [lindex [split [[$inst getModule] getName] $] 0]
    set name [lindex [split [$inst getName] /] end]
    if {$module eq "zo_sync" || ($module eq "zo_reset_sync" && [regexp {^stage[12]\M} $name])} {
      error "scan_stitch: synchronizer stage [$inst getName] is a scan flop"
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
      error "scan_stitch: [$inst getName] is clocked from '$root', neither clk nor hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops $root [list $inst $x $y]
  }
  set core_flops [dict get $domain_flops clk]
  set fabric_flops [dict get $domain_flops hclk]
  set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
  puts "scan_stitch: $total scan flops, [llength $fabric_flops] on hclk, into $count chains"

  # Balance the chain lengths
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
  }

  # Choose the chain that starts with the hclk flops
  # They form one cluster, so the chain whose band holds their mean height
  # takes all of them ahead of its clk flops, behind one lock-up latch.
  set core_flops [lsort -real -index 2 $core_flops]
  set fabric_chain -1
  if {[llength $fabric_flops] > 0} {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $fabric_flops {lindex $item 2}]] / double([llength $fabric_flops])}]
    set below 0
    foreach item $core_flops {
      if {[lindex $item 2] < $mean} { incr below }
    }
    set fabric_chain [expr {min($count - 1, $below * $count / max(1, [llength $core_flops]))}]
    if {[llength $fabric_flops] >= [lindex $sizes $fabric_chain]} {
      error "scan_stitch: [llength $fabric_flops] hclk flops do not fit one chain"
    }
  }

  # Order each chain as a loop from the east edge
  # Chains take bands of the core from south to north. Each runs west through
  # the south half of its band and back east through the north half, so both
  # ends lie near the scan pins on the east edge.
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [lindex $sizes $index]
    set head {}
    if {$index == $fabric_chain} {
      set head $fabric_flops
      set size [expr {$size - [llength $fabric_flops]}]
    }
    set band [lrange $core_flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {[llength $band] / 2}]
    set south [scan_serpentine [lrange $band 0 [expr {$half - 1}]] west]
    set north [scan_serpentine [lrange $band $half end] east]

    # Join the hclk flops to the nearer end of the first column
    if {[llength $head] > 0} {
      set best ""
      foreach head_start {bottom top} {
        set trial_head [scan_serpentine $fabric_flops east $head_start]
        foreach south_start {bottom top} {
          set trial_south [scan_serpentine [lrange $band 0 [expr {$half - 1}]] west $south_start]
          set gap [scan_wire_um [list [lindex $trial_head end] [lindex $trial_south 0]] $dbu]
          if {$best eq "" || $gap < $best} {
            set best $gap
            set head $trial_head
            set south $trial_south
          }
        }
      }
    }
    lappend chains [list $head [concat $south $north]]
  }

  # Free the scan_out ports from their tie cell
  set ties {}
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        dict set ties [$net getName] $net
      }
    }
    $bterm disconnect
  }
  foreach net [dict values $ties] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      puts "scan_stitch: removed tie cell [$tie getName] from the scan_out ports"
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  # Stitch each chain
  set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set fabric_clock [[$block findBTerm hclk] getNet]
  set rows {}
  set orders {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] head body

    # Take scan_in through a port buffer
    # Every digital port meets a buffer first. buffer_ports ran before the
    # chains existed, when scan_in had no load, so the buffer is added here,
    # at the port.
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $port_net
    }
    # A buffer that buffer_ports put there is used as it is.
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $net
      }
      puts "scan_stitch: scan_in\[$index\] keeps its port buffer [$buffer getName]"
    } elseif {[llength $loads] == 0} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
      set net [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
    } else {
      error "scan_stitch: scan_in\[$index\] already has [llength $loads] loads before stitching"
    }
    set port_box [$port getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    foreach item $head {
      set inst [lindex $item 0]
      scan_connect_si $inst $net
      set net [[$inst findITerm QN] getNet]
    }

    # Hold the hclk data for half a cycle ahead of the clk flops
    # The latch is open while hclk is low, so a bit launched on the rising
    # hclk edge reaches the clk flop only after the falling edge, whatever the
    # skew between the two trees in shift.
    set lockups 0
    if {[llength $head] > 0} {
      lassign [lindex $body 0] first x y
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $fabric_clock
      [$latch findITerm Q] connect $latch_net
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set net $latch_net
      set lockups 1
      puts "scan_stitch: lock-up latch scan_lockup_$index ahead of [$first getName]"
    }
    foreach item $body {
      set inst [lindex $item 0]
      scan_connect_si $inst $net
      set net [[$inst findITerm QN] getNet]
    }

    # Drive scan_out through a buffer
    # The buffer keeps the port wire and its load off the last flop's
    # functional net.
    lassign [lindex [concat $head $body] end] last x y
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    [$block findBTerm "scan_out\[$index\]"] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set items [concat $head $body]
    set length [llength $items]
    lappend rows [list $index $length [expr {$length % 2}] $lockups [llength $head] [llength $body] \
      [format %.1f [scan_wire_um $items $dbu]] [scan_plain_name [lindex $items 0 0]] [scan_plain_name $last]]
    lappend orders [lmap item $items {scan_plain_name [lindex $item 0]}]
  }

  # Trace the stitched chains back from the ports
  set failures 0
  foreach row $rows {
    lassign $row index length inverted lockups
    set walk [scan_chain_walk $block $index $total]
    if {![dict get $walk ok] || [dict get $walk length] != $length || [dict get $walk inverted] != $inverted \
        || [dict get $walk lockups] != $lockups || [dict get $walk unlatched] > 0} {
      puts "scan_stitch: chain $index traced as [dict get $walk length] flops, [dict get $walk error]"
      incr failures
    }
  }
  if {$failures > 0} {
    error "scan_stitch: $failures chains do not trace from scan_in to scan_out"
  }

  # Write the chain report and the flop order
  # Chain positions count from scan_in, and the names are as in the netlist.
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "# chain length inverted lockups hclk_flops clk_flops wire_um first last"
  foreach row $rows {
    puts $report [join $row " "]
  }
  close $report
  set order_file [file rootname $report_file]_flops.txt
  set report [open $order_file w]
  puts $report "# chain position flop"
  for {set index 0} {$index < $count} {incr index} {
    set position 0
    foreach name [lindex $orders $index] {
      puts $report "$index $position $name"
      incr position
    }
  }
  close $report
  set lengths [lmap row $rows {lindex $row 1}]
  puts "scan_stitch: $count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    [format %.0f [tcl::mathop::+ {*}[lmap row $rows {lindex $row 6}]]] um of chain wire, report in $report_file"
}

scan_stitch
