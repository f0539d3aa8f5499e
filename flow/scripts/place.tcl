# Zurna-OFE global placement and repair

source flow/scripts/load.tcl
load_design $flow_build/2_3_pdn.odb flow/constraints/flow.sdc
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Clear synthesis buffers
# Repair rebuilds buffering from placed wire lengths.
remove_buffers

# Buffer the ports
# buffer_ports skips inputs under case analysis, so scan_mode gets its own.
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Place
# The target density leaves room for the repair buffers over the 54% start.
global_placement -timing_driven -density 0.68
puts "place: global placement done"

# Stitch scan chains
# The stitching script orders the swapped flops by location once they are placed.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

# Keep the input port buffers
# Every digital port must meet a buffer, so no later repair may remove one.
# Output buffers stay free for sizing against their port loads.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "place: $kept input port buffers kept from repair"

# Repair at both corners
estimate_parasitics -placement
repair_design
puts "place: design repair done"
repair_timing -setup -repair_tns 100
puts "place: timing repair done"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of repair buffers
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Report utilization
lassign [cell_areas] std_area macro_area
set core [$block getCoreArea]
set dbu [$block getDefUnits]
lassign [keepout_box] kx0 ky0 kx1 ky1
set free [expr {(double([$core dx]) * [$core dy] - double($kx1 - $kx0) * ($ky1 - $ky0)) / $dbu / $dbu}]
set utilization [expr {($std_area + $macro_area) / $free}]
puts [format "place: standard cells %.1f um2, utilization %.1f%% of the core less the keep-out" \
  $std_area [expr {100 * $utilization}]]
set report [open $flow_build/reports/3_place_area.txt w]
puts $report [format "std_um2 %.1f" $std_area]
puts $report [format "macro_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
puts $report "instances [llength [$block getInsts]]"
close $report

write_db $flow_build/3_place.odb

