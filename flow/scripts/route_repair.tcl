# Post-route repair

# Extract the routed wires
# The extracted wires stay on the nets that repair leaves alone, and the nets
# that it changes are estimated from their placement. The incremental global
# route gives the changed nets new guides, and the second detailed route
# routes the whole block again from them (see below).
set eco_start [clock seconds]
set block [ord::get_db_block]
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

# Report the routed timing
read_sdc flow/constraints/func.sdc
read_routed_wires
report_slack 5_2_route_extracted

# Repair slew and capacitance with the scan nets free
# The small margin covers the nets that the repair changes, which are only
# estimated from placement until they are extracted again.
proc read_repair_sdc {} {
  read_sdc flow/constraints/flow.sdc
  unset_case_analysis [get_ports scan_mode]
  set_max_fanout 24 [current_design]
}
read_repair_sdc
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# Run one repair, holding back nets whose global route it cannot follow
# The resizer builds a buffered net from the net's global route and stops at
# RSZ-0074 when the route misses a pin of the net, which happened on r16's
# routed database after each kind of repair. The net named in the message is
# set dont_touch and the repair runs again, at most eight times, after which
# the step is given up and reported, and the next one runs.
set eco_skipped {}
proc eco_step {name command} {
  global eco_skipped
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return 1 }
    set net ""
    regexp {RSZ-0074\][^\n]* and net '([^']+)'} $output -> net
    if {![string match "*RSZ-0074*" $message] || $net eq "" || [get_nets -quiet $net] eq ""} {
      puts "eco: $name stopped ($message), step given up"
      lappend eco_skipped "$name: $message"
      return 0
    }
    puts "eco: $name stopped at RSZ-0074 on $net, which is held back, attempt $attempt"
    set_dont_touch [get_nets $net]
  }
  puts "eco: $name still stops after 8 attempts, step given up"
  lappend eco_skipped "$name: RSZ-0074 after 8 attempts"
  return 0
}

# Estimate the changed nets from placement
# With global routes as the source, repair_design stopped at RSZ-0074 on a
# routed net in r16.
est::set_parasitics_src placement
global_route -start_incremental

# Give each tie cell load its own tie cell
# In r17 one TIELOx1 drove 165 inputs of u_resamp/u_farrow_i (net
# u_resamp/_1755_), and those inputs were the only slew misses that sign-off
# found: 7 at SS, 35 at TT, 56 at FF, worst 376.9 ps at FF. repair_design
# leaves tie cells alone.
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 $tie_port
}
eco_step "design repair" {repair_design -slew_margin 5 -cap_margin 5 -verbose}

# Route the changed nets globally before the next repair
# The resizer builds a buffered net from its global route, and a net that an
# earlier repair changed keeps a stale route until the incremental route
# ends (RSZ-0074 in repair_timing after repair_design on r16's routed
# database).
proc refresh_global_routes {} {
  if {[catch {detailed_placement -incremental} message]} {
    puts "eco: incremental legalization failed ($message), legalizing in full"
    detailed_placement
  }
  global_route -end_incremental
  global_route -start_incremental
}
refresh_global_routes

# Repair setup in the functional mode
# r16 ended 3.9 ps short in the clk group at SS, in u_fft/u_twiddle, on
# paths that only the extracted wires showed. Sizing and pin swaps suffice
# for that, and a buffer inserted or removed would need new routes.
read_sdc flow/constraints/func.sdc
eco_step "setup repair" {repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose}

# Take hold buffers off failing crossing paths
# Hold repair in the shift mode put buffers on the zo_cdc crossing paths
# while the hclk tree lay 300 ps ahead of the clk tree, and the functional
# mode bounds those paths to one clk period (r16 at global route: -635.6 ps).
# They go, and the hclk tree is delayed to the clk latency if the tree stage
# has not done so. A failing path can run through buffers that the worst
# path of its endpoint does not, so the search runs until no failing path
# has one.
read_sdc flow/constraints/func.sdc
for {set pass 1} {$pass <= 8} {incr pass} {
  set crossing_buffers {}
  foreach path_end [find_timing_paths -path_delay max -from [get_clocks hclk] -to [get_clocks clk] \
      -group_path_count 5000 -endpoint_path_count 4 -slack_max 0] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
        dict set crossing_buffers [get_full_name $cell] $cell
      }
    }
  }
  puts "eco: pass $pass, [dict size $crossing_buffers] hold buffers on failing crossing paths"
  if {[dict size $crossing_buffers] == 0} break
  remove_buffers {*}[dict values $crossing_buffers]
}

# The delay chain ahead of the hclk tree is built again of HB1xp67 cells,
# whose rise and fall agree (see clock_align.tcl).
source flow/scripts/clock_align.tcl
align_fabric_clock 1

# Repair hold in the repair constraint, then in the shift mode
# The margin is smaller than at global route, since these are the extracted
# wires that sign-off also times.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
port_buffers_dont_touch 0
read_sdc flow/constraints/flow.sdc
eco_step "hold repair" {repair_timing -hold -hold_margin 4 -verbose}
read_shift_repair_sdc
eco_step "shift hold repair" {repair_timing -hold -hold_margin 4 -verbose}
set_dont_use $hold_cells
port_buffers_dont_touch 1
refresh_global_routes

# Repair slew after the hold buffers
read_repair_sdc
eco_step "last design repair" {repair_design -slew_margin 5 -cap_margin 5 -verbose}
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left"

# Repair setup again, with a margin
# In r17 the setup repair above ended at +0.4 ps, and the later steps (the
# clock alignment, the hold buffers, the design repair and the new routes)
# took u_mem_rd/ms_q[0] to -9.0 ps at SS. The repair runs again after the last
# change to the netlist. In r19 it sized cells and swapped pins only, kept
# 10 ps in hand for the new routes, and the endpoint still ended at -3.9 ps
# at SS in sign-off. Since the whole block is routed again below, a buffer
# or a cloned gate costs no more routing than a resized cell, so this repair
# may buffer and clone too, and keeps 15 ps in hand. The slew and
# capacitance repair follows it again for the new buffers.
read_sdc flow/constraints/func.sdc
eco_step "last setup repair" {repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations 300 \
  -skip_buffer_removal -verbose}
refresh_global_routes
read_repair_sdc
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after the last setup repair"
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  eco_step "design repair after setup" {repair_design -slew_margin 5 -cap_margin 5 -verbose}
}

# Hold once more, if the setup repair took it under the margin
# A buffer or a larger cell on a setup path also speeds the short paths that
# share it, and r19 ended with +0.1 ps of hold at FF after the sizing-only
# repair. The hold repair keeps setup as it is.
proc worst_hold_ps {} {
  set worst 1e9
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return $worst
}
read_sdc flow/constraints/flow.sdc
set hold_repair_hold [worst_hold_ps]
read_shift_repair_sdc
set hold_shift_hold [worst_hold_ps]
puts [format "eco: hold after the last setup repair %.1f ps (repair SDC), %.1f ps (shift)" $hold_repair_hold $hold_shift_hold]
if {min($hold_repair_hold, $hold_shift_hold) < 4.0} {
  unset_dont_use $hold_cells
  port_buffers_dont_touch 0
  read_sdc flow/constraints/flow.sdc
  eco_step "last hold repair" {repair_timing -hold -hold_margin 4 -verbose}
  read_shift_repair_sdc
  eco_step "last shift hold repair" {repair_timing -hold -hold_margin 4 -verbose}
  set_dont_use $hold_cells
  port_buffers_dont_touch 1
}
read_sdc flow/constraints/func.sdc
report_slack 5_3_eco_estimated

# Route the whole block again
# extract_parasitics orders every wire of the block anew and drops the M2
# patches that the detailed router added for minimum area and via enclosure:
# 247,557 patches in r17's 5_2_route.odb, 851 after one extraction, leaving
# 48,248 V1 and V2 cuts stacked on no more M2 than the cut's enclosure.
# r17's 5_3_eco.odb, written after an extraction, gave sign-off 42,837
# V1.M2.EN.2 markers, M2 and M3 corner spacing markers and 16 M2 stubs
# missing from the GDS. r16, whose final database was written before any
# extraction, had none. The extraction above has reordered the first
# route's wires, so they all come off and the block is routed again from
# the updated global routes, and the database is written before the next
# extraction.
puts "eco: [nets_without_wires] nets without wires after the repair"
refresh_global_routes
check_placement -verbose
global_route -end_incremental
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires taken off $cleared nets, routing the block again"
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
set out [open $flow_build/reports/5_3_eco_drc_count.txt w]
puts $out "router_violations $violations"
close $out
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set out [open $flow_build/reports/5_3_eco_steps.txt w]
puts $out "steps_given_up [llength $eco_skipped]"
foreach step $eco_skipped { puts $out $step }
close $out
write_db $flow_build/5_3_eco.odb

# Report on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/5_3_eco.spef
read_sdc flow/constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/5_3_eco.spef
}
report_slack 5_3_eco
stage_done eco $eco_start
