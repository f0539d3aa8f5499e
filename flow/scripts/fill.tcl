# Zurna-OFE fill and final database

source flow/scripts/backend.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_design $flow_build/5_6_slew.odb flow/constraints/func.sdc
set block [ord::get_db_block]
set results $flow_build/results

# Fill every row
# Only plain fillers go in after routing, because the decap cells carry M1
# shapes that can break spacing to the router's M1 pin patches. A gap between
# SLVT cells needs an SLVT filler to continue their implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies

# Give every net that bears an instance's name a name of its own
# A Verilog scope cannot hold a wire and an instance of one name, and the
# tree stage gave each SRAM clock buffer and its output net the same name,
# so Yosys refused the final netlist (r14). The layout is unchanged.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "fill: $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "fill: $renamed nets renamed apart from instances"

write_db $flow_build/6_1_fill.odb

# Final database and hand-off files
# The SDC is the functional mode with the clocks propagated.
write_db $results/6_final.odb
write_def $results/6_final.def
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} { lappend removed [$master getName] }
  }
}
write_verilog -remove_cells $removed $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# Record the keep-out for the GDS and abstract checks
set dbu [$block getDefUnits]
set out [open $results/6_final_keepout.txt w]
puts $out [join [lmap value [keepout_box] {format %.3f [expr {double($value) / $dbu}]}]]
close $out
puts "fill: wrote $results/6_final.odb, .def, .v and .sdc"
stage_done fill $start
