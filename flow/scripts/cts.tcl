# Zurna-OFE clock tree

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 0
load_design $flow_build/3_place.odb flow/constraints/flow.sdc
set block [ord::get_db_block]
stage_setup

# Take the SRAM clock pins off their nets
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the SRAMs well before their flops. They go back on the register tree below.
# An SRAM behind its own clock gate (since release 1.1) stays on that gate:
# the gate is one sink of the register tree, placed beside the SRAM's clock
# pin by clock_gates.tcl, like a gate of flops.
set sram_clocks {}
set gated_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no connected clk pin"
  }
  set gated 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} { set gated 1 }
  }
  if {$gated} {
    incr gated_srams
    continue
  }
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnectDbNet
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree, $gated_srams behind their own clock gates"

# Hoist and clone the clock gates, and buffer their enables
source flow/scripts/clock_gates.tcl
estimate_parasitics -placement
repair_design -verbose

# Build the trees
# Every clock buffer is a BUFx12f under a BUFx16f root, in the flavour of
# clock_cell (backend.tcl): SLVT since r21. On r20's placement the SLVT
# tree (with SLVT clock gates and leaf drivers) put the latest group of
# flops at 378.7 ps at SS before balancing, against 403.7 ps in LVT; a tree
# of BUFx16f under a BUFx24 root gave 393.2 ps, and that tree with clusters
# of 30 sinks within 60 um, one level fewer, 444.2 ps (runs/r21). The tree
# gets no non-default rule, because repair_timing after it can stop at ODB-0445
# with one. Dummy loads stay out, because the builder finds no master for its
# dummy inverter in this database (CTS-0118). Trees are built on the root
# nets alone, so each clone gate drives its flops directly. The builder's
# own balancing of gates is off, since it put chains of delay buffers ahead
# of the register tree and every flop near 720 ps (r13). The balancing step
# below aligns gated and ungated flops instead.
# CTS_TREE_BUFFERS, CTS_ROOT_BUFFER and CTS_EXTRA_ARGS override the cells
# and settings for an attempt.
set clock_buffers [expr {[info exists ::env(CTS_TREE_BUFFERS)] ? $::env(CTS_TREE_BUFFERS) : [clock_cell BUFx12f]}]
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : [clock_cell BUFx16f]}]
set cts_extra_args [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : {}}]
puts "cts: tree buffers $clock_buffers, root $root_buffer, extra settings {$cts_extra_args}"
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -clk_nets {clk hclk} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay \
  {*}$cts_extra_args
puts "cts: trees built"

# Find the leaf nets below a clock net that clock flops or clock gates
# CTS adds only buffers, so the walk passes buffers.
proc leaf_nets {net} {
  set leaves {}
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [leaf_nets [$output getNet]]]
        }
      }
    } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
      set clocks_flops 1
    }
  }
  if {$clocks_flops} { lappend leaves $net }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# Hang each SRAM on the nearest leaf of its own clock
# Each SRAM gets a buffer of its own beside its clock pin, because the
# nearest leaf can lie 50 um away, and its wire alone then gives the pin a
# slew of 250 ps at SS.
set um [expr {double([$block getDefUnits])}]
foreach {iterm net} $sram_clocks {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best $net
  set best_distance -1
  foreach leaf [lsort -unique [leaf_nets $net]] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  set name [[$iterm getInst] getName]
  set pin [get_pins [string map {\\ ""} $name]/clk]
  insert_buffer -buffer_cell [clock_cell BUFx12f] -net [get_nets [string map {\\ ""} [$best getName]]] \
    -load_pins $pin -location [list [expr {$x / $um - 3.0}] [expr {$y / $um}]] \
    -buffer_name [string map {/ _} ${name}]_clock -net_name [string map {/ _} ${name}]_clock_net
  puts [format "cts: %s on %s through its own buffer, leaf driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / $um}]]
}

# Balance the gated and ungated groups
source flow/scripts/clock_balance.tcl
estimate_parasitics -placement
source flow/scripts/clock_align.tcl
align_fabric_clock

# Order each chain by clock group
# A chain link between two gate groups sees the skew of the tree, and in r16
# hold repair put a buffer on 11,502 scan inputs, most of them on such links.
source flow/scripts/scan_reorder.tcl

# Legalize the clock buffers, then hold them in place
# In r15 the legalization after hold repair moved delay chains away from
# their gates, and the groups behind them ended up to 130 ps late after
# routing. Firm cells stay where this legalization put them.
detailed_placement
set clock_cells [clock_network_insts]
foreach inst $clock_cells { $inst setPlacementStatus FIRM }
puts "cts: [llength $clock_cells] clock network cells held in place"

# Read the constraints again with the tree in place
# Clocks become propagated, and the port budgets move to the mean register
# clock arrival at each corner. Setup is repaired in the functional mode,
# where scan_en is held low. Left free at 888.9 ps, scan_en would reach the
# clock gates, which the tree clocks early, and every scan flop, paths that
# only ever run at the 4 ns shift clock.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
report_slack 4_cts_tree

# Repair setup at the slow corner
# Half of the failing endpoints are worked here, and global route repairs the
# rest on routed wires. Each full pass runs for half an hour at this size
# and gains little, so the repair stops after 600 iterations (about 13
# minutes).
repair_timing -setup -repair_tns 50 -max_iterations 600 -verbose
puts "cts: setup repair done"

# Repair hold at both corners, shift paths included
# Hold keeps 10 ps in hand for the difference between these estimates and
# the extracted wires. The kit's hold buffers are allowed here, as at global
# route. The shift mode comes second, because only there do hclk and clk
# share one tester clock, so the paths from the hclk half of u_cdc into
# u_regs get a hold check. scan_en is left free there: held high, it turns
# off the data pin checks of the scan flops, which sign-off times (r15:
# 271 endpoints at -284.7 ps that this repair did not see).
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
port_buffers_dont_touch 0
read_sdc flow/constraints/flow.sdc
repair_timing -hold -hold_margin 10 -verbose
read_shift_repair_sdc
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
port_buffers_dont_touch 1
puts "cts: hold repair done"

# Legalize
detailed_placement
check_placement -verbose
connect_supplies
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
report_slack 4_cts

hold_clock_tree
write_db $flow_build/4_cts.odb
stage_done cts $start
