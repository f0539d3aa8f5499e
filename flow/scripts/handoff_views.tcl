# Zurna-OFE parasitics and timing model at TT

source flow/scripts/backend.tcl
set start [clock seconds]
set results $flow_build/results
set ::clock_tree_built 1

# Load the typical corner alone
# The kit's TT views have the names of the SS ones with TT in their place.
# The SRAM views are typical already.
read_db $results/6_final.odb
define_corners typical
foreach lib [concat [string map {_SS_ _TT_} $slow_libs] $macro_libs] {
  read_liberty -corner typical $lib
}
source $platform/liberty_suppressions.tcl
source $platform/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final_typical.spef
read_spef -corner typical $results/6_final_typical.spef
puts "handoff_views: wrote $results/6_final_typical.spef"

# Read the constraints of the slow and fast models
read_sdc $results/6_final_views.sdc

# Write the timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene typical -library_name zurna_ofe_typical -cell_name zurna_ofe \
  $results/zurna_ofe_typical.lib
puts "handoff_views: wrote $results/zurna_ofe_typical.lib"
stage_done "handoff_views typical" $start
