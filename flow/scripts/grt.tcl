# Zurna-OFE global route

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_design $flow_build/4_cts.odb flow/constraints/func.sdc
set block [ord::get_db_block]
stage_setup
set congestion $flow_build/reports/5_1_grt_congestion.rpt

# Layer adjustments
# Signals route on M2 to M7. The cell pins are on M1, and the router reaches
# them from M2, so M1 takes no signal wires. The rails and straps are already
# taken off each layer's capacity. Pin access and its vias fill M2 and M3
# below every cell, so those keep more room for the detailed router. M4 and
# above carry the longer nets, with the clock trees on M4 and M5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Count the congested places in a report
proc congestion_markers {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Route
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "grt: global route failed, [congestion_markers $congestion] congested places in $congestion"
  write_db $flow_build/5_1_grt_failed.odb
  error $message
}
puts "grt: routed, [congestion_markers $congestion] congested places"
estimate_parasitics -global_routing
report_slack 5_1_grt_routed

# Repair slew, capacitance and fanout on the routed wires
# scan_en and scan_mode are free here: the constants of the modes would hide
# their nets from the repair, and sign-off checks them (r15: 139 pins over
# the slew limit at SS, at the scan enable pins of the cloned gates). The
# fanout limit gives scan_en a buffer tree to the clock gates and scan flops,
# where r16 left 117 loads on one net and 371.5 ps of slew at the gates.
proc read_repair_sdc {} {
  read_sdc flow/constraints/flow.sdc
  unset_case_analysis [get_ports scan_mode]
  set_max_fanout 24 [current_design]
}
read_repair_sdc
repair_design -slew_margin 15 -cap_margin 10 -verbose
read_sdc flow/constraints/func.sdc
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/reports/5_1_grt_congestion_design.rpt
puts "grt: design repair done"

# Repair setup in the functional mode and hold with scan_en free, as after the tree
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50 -max_iterations 600 -verbose
# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
# flow's list of cells to avoid leaves out with every xp cell. With BUFx2
# alone it stopped at -273.7 ps (RSZ-0064) on the unbalanced tree of r14.
read_sdc flow/constraints/flow.sdc
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
port_buffers_dont_touch 0
repair_timing -hold -hold_margin 10 -verbose
read_shift_repair_sdc
repair_timing -hold -hold_margin 10 -verbose

# Repair slew and capacitance again, then what that costs hold
# A hold buffer put on a pin ahead of a long wire broke the slew limit in
# r14 (620 pins at SS), since the design repair ran before hold repair.
# The last hold repair keeps 10 ps in hand: with 5, r15 ended at -11.5 ps on
# the mem_rd_rsp_data inputs once the wires were extracted.
read_repair_sdc
repair_design -slew_margin 15 -cap_margin 10 -verbose
read_sdc flow/constraints/flow.sdc
repair_timing -hold -hold_margin 10 -verbose
read_shift_repair_sdc
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $hold_cells
port_buffers_dont_touch 1

# Repair slew after the last hold buffers
# In r16 the hold buffers put in after the last design repair drove most of
# the 157 pins over the slew limit at SS. The margin covers the step from
# these estimates to the extracted wires.
read_repair_sdc
repair_design -slew_margin 15 -cap_margin 10 -verbose
read_sdc flow/constraints/func.sdc
detailed_placement
puts "grt: timing repair done"

# Route every net again
# The nets that the last repair changed keep the routes they had before it,
# since the resizer updates routes only when it next needs their parasitics.
# The post-route repair builds buffered nets from these routes and stopped at
# RSZ-0074 on such a net (u_regs/net27698, 6 of 8 pins) in r16's database.
global_route -congestion_report_file $flow_build/reports/5_1_grt_congestion_timing.rpt -verbose

# Repair antennas
# The ASAP7 technology LEF sets no antenna rules, so the check finds nothing
# until the kit gives some, and only then is a diode needed.
set antenna_nets [check_antennas -report_file $flow_build/reports/5_1_grt_antennas.log]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}
puts "grt: $antenna_nets nets break an antenna rule"

# Report
connect_supplies
check_placement -verbose
estimate_parasitics -global_routing
report_slack 5_1_grt
set markers [congestion_markers $flow_build/reports/5_1_grt_congestion_timing.rpt]
set out [open $flow_build/reports/5_1_grt_overflow.txt w]
puts $out "congested_places $markers"
close $out
puts "grt: $markers congested places after repair"

write_db $flow_build/5_1_grt.odb
stage_done grt $start
