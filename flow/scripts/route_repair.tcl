# Post-route repair

# Extract the routed wires
# The extracted wires stay on the nets that repair leaves alone, and the nets
# that it changes are estimated from incremental global routes. The second
# detailed route then routes only the nets that have lost their wires.
set eco_start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_2_route.spef

proc read_routed_wires {} {
  global flow_build
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_build/5_2_route.spef
  }
}

proc nets_without_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

# Repair slew and capacitance with the scan nets free
read_sdc flow/constraints/flow.sdc
unset_case_analysis [get_ports scan_mode]
read_routed_wires
report_slack 5_2_route_extracted
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
est::set_parasitics_src global_routing
global_route -start_incremental
repair_design -verbose

# Repair hold in the repair constraint, then in the shift mode
# The margin is smaller than at global route, since these are the extracted
# wires that sign-off also times.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
port_buffers_dont_touch 0
read_sdc flow/constraints/flow.sdc
repair_timing -hold -hold_margin 4 -verbose
read_shift_repair_sdc
repair_timing -hold -hold_margin 4 -verbose
set_dont_use $hold_cells
port_buffers_dont_touch 1

# Route what the repair changed
set open_nets [nets_without_wires]
puts "eco: $open_nets nets to route again"
if {$open_nets > 0} {
  if {[catch {detailed_placement -incremental} message]} {
    puts "eco: incremental legalization failed ($message), legalizing in full"
    detailed_placement
  }
  check_placement -verbose
  global_route -end_incremental
  set eco_drc_report $flow_build/reports/5_3_eco_drc.rpt
  detailed_route -output_drc $eco_drc_report -output_maze $flow_build/reports/5_3_eco_maze.log \
    -or_seed 1 -drc_report_iter_step 10 -verbose 1
  set violations 0
  if {[file exists $eco_drc_report]} {
    set handle [open $eco_drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: $violations violations left in $eco_drc_report"
  set out [open $flow_build/reports/5_2_route_drc_count.txt w]
  puts $out "router_violations $violations"
  close $out
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
} else {
  global_route -end_incremental
}

# Report on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_3_eco.spef
read_sdc flow/constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/5_3_eco.spef
}
report_slack 5_3_eco

write_db $flow_build/5_3_eco.odb
stage_done eco $eco_start
