# Zurna-OFE detailed route

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_design $flow_build/5_1_grt.odb flow/constraints/func.sdc
stage_setup
if {![grt::have_routes]} {
  error "route: $flow_build/5_1_grt.odb holds no global route"
}
set drc_report $flow_build/reports/5_2_route_drc.rpt

# Route
# The layers come from set_routing_layers in stage_setup: this OpenROAD
# stops at -bottom_routing_layer and -top_routing_layer (DRT-0509).
detailed_route -output_drc $drc_report -output_maze $flow_build/reports/5_2_route_maze.log \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1

# Count the markers left
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set out [open $flow_build/reports/5_2_route_drc_count.txt w]
puts $out "router_violations $violations"
close $out
puts "route: $violations violations left in $drc_report"

# Check antennas and opens
check_antennas -report_file $flow_build/reports/5_2_route_antennas.log
if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db $flow_build/5_2_route.odb
stage_done route $start
