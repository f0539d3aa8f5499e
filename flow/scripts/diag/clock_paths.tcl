# Clock paths of the earliest, middle and latest sinks of one clock
# Prints a histogram of the sink latencies at SS (10 ps bins), the chain of
# cells from each chosen sink back to the port with the arrival at each
# driver in ps (the late rise arrival), the masters of the
# clock network, and the net of the latest sink. Used to find why a tree
# misses its skew (runs/r21).
# Usage: DIAG_DB=<odb> DIAG_SPEF=<slow SPEF or empty for placement estimates>
#   DIAG_CLOCK=clk|hclk with the FLOW_ENV of flow/Makefile.flow,
#   openroad -exit -no_splash -threads 1 flow/scripts/diag/clock_paths.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
load_design $::env(DIAG_DB) flow/constraints/func.sdc {slow}
stage_setup
if {$::env(DIAG_SPEF) ne ""} { read_spef -corner slow $::env(DIAG_SPEF) } else { estimate_parasitics -placement }
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set pins [dict get $latencies $::env(DIAG_CLOCK)]
set list {}
dict for {pin corners} $pins { lappend list [list $pin [expr {[dict get $corners slow]*1e12}]] }
set list [lsort -real -index 1 $list]
set n [llength $list]
puts "diag: $n sinks"
# histogram
set h {}
foreach e $list { set b [expr {int([lindex $e 1]/10)*10}]; dict incr h $b }
dict for {b c} $h { puts [format "diag: hist %4d %6d" $b $c] }
# walk the driver chain of a pin, printing cell, master, arrival
proc chain {pinname} {
  set pin [get_pins $pinname]
  set out {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set drv ""
    foreach p [get_pins -of_objects $net -filter "direction==output"] { set drv $p }
    if {$drv eq ""} { lappend out "port"; break }
    set inst [get_cells -of_objects $drv]
    set master [get_property $inst ref_name]
    set arr [get_property $drv arrival_max_rise]
    lappend out [format "%s(%s) %.1f fo=%d" [get_full_name $inst] $master $arr [llength [get_pins -of_objects $net -filter "direction==input"]]]
    set inpins [get_pins -of_objects $inst -filter "direction==input"]
    set next ""
    foreach ip $inpins { set nm [get_property $ip lib_pin_name]; if {$nm in {A CLK}} { set next $ip } }
    if {$next eq ""} { lappend out "stop"; break }
    set pin $next
  }
  return $out
}
foreach idx [list 0 1 [expr {$n/2}] [expr {$n-2}] [expr {$n-1}]] {
  set e [lindex $list $idx]
  puts "diag: sink [get_full_name [lindex $e 0]] [format %.1f [lindex $e 1]]"
  foreach l [chain [lindex $e 0]] { puts "diag:    $l" }
}
# masters in clock network
set counts {}
foreach inst [clock_network_insts] { dict incr counts [[$inst getMaster] getName] }
dict for {m c} $counts { puts "diag: clocknet $m $c" }
set last [lindex $list end]
set p [lindex $last 0]
set inst [get_cells -of_objects $p]
set db [[ord::get_db_block] findInst [get_full_name $inst]]
puts "diag: last sink [get_full_name $p] at [$db getLocation]"
set net [get_nets -of_objects $p]
foreach q [get_pins -of_objects $net] { set i [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $q]]]; puts "diag:   on net [get_full_name $q] at [$i getLocation]" }
