# Zurna-OFE repair on the routed wires (5_3_eco.odb)
# A stage of its own, so that it can start again from 5_2_route.odb: its
# second detailed route routes the whole block again in any case (see
# route_repair.tcl). If the repair fails, the routed database goes on
# unrepaired and a report says so.

source flow/scripts/backend.tcl
set ::clock_tree_built 1
load_design $flow_build/5_2_route.odb flow/constraints/func.sdc
stage_setup
if {[catch {source flow/scripts/route_repair.tcl} message]} {
  puts "eco: the repair on the routed wires failed: $message"
  set out [open $flow_build/reports/5_3_eco_failed.txt w]
  puts $out "the repair on the routed wires failed, 5_3_eco.odb is the unrepaired 5_2_route.odb: $message"
  close $out
  file copy -force $flow_build/5_2_route.odb $flow_build/5_3_eco.odb
  if {[file exists $flow_build/reports/5_2_route_extracted_slack.txt]} {
    file copy -force $flow_build/reports/5_2_route_extracted_slack.txt $flow_build/reports/5_3_eco_slack.txt
  }
} else {
  file delete $flow_build/reports/5_3_eco_failed.txt
}
