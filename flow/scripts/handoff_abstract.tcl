# Zurna-OFE hand-off abstract

source flow/scripts/backend.tcl
set start [clock seconds]
set results $flow_build/results
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Mark the clock ports
# The database gives clk and hclk the plain signal type, and a chip-level
# tree tool looks for USE CLOCK on the pins of a block. The database is not
# saved.
foreach port {clk hclk} {
  [$block findBTerm $port] setSigType CLOCK
}

# Write the abstract
set lef $results/zurna_ofe_handoff.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff_abstract: wrote $lef"

# Obstruct every metal and cut layer over the outline
# The bloated abstract covers the metal layers that the block uses and no
# cut layer. V9 stays open, so that a grid on Pad can drop vias on the M9
# supply pins.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set handle [open $lef]
set text [read $handle]
close $handle
set from [string first "  OBS" $text]
set obstructions [string range $text $from [string first "  END\n" $text $from]]
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  set covered 0
  set current ""
  foreach line [split $obstructions \n] {
    if {[regexp {LAYER\s+(\S+)} $line -> current]} continue
    if {$current eq $layer && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} { set covered 1 }
    }
  }
  if {!$covered} { lappend missing $layer }
}

# Add the missing layers to the obstruction list
set rects ""
foreach layer $missing {
  append rects [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $layer $width $height]
}
if {$from < 0} {
  set at [string first "END zurna_ofe" $text]
  set text "[string range $text 0 [expr {$at - 1}]]  OBS\n$rects  END\n[string range $text $at end]"
} else {
  set at [expr {$from + 6}]
  set text "[string range $text 0 [expr {$at - 1}]]$rects[string range $text $at end]"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "handoff_abstract: obstructions added on [expr {[llength $missing] ? $missing : {no layer}}]"

stage_done "handoff_abstract" $start
