# Design loading for the flow stages

set platform $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)

# Slow and fast corners
# The SRAM views are typical-only, so the same file serves both corners.
set slow_libs {}
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                 SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
    set name [string map [list @ $vt] $group]
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_$name
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[string map {_SS_ _FF_} $name]
  }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# Rename the SRAM libraries for the fast corner
# OpenSTA skips a library whose name it has read already, so the fast corner
# gets a run-time copy of each SRAM view under its own name.
set fast_macro_libs {}
file mkdir $flow_build/lib
foreach lib $macro_libs {
  set name [file rootname [file tail $lib]]
  set copy $flow_build/lib/${name}_fast.lib
  if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
    set in [open $lib]
    set text [read $in]
    close $in
    regsub "library *\\( *$name *\\)" $text "library (${name}_fast)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
  }
  lappend fast_macro_libs $copy
}

proc load_design {odb_file sdc_file {corners {slow fast}}} {
  global slow_libs fast_libs macro_libs fast_macro_libs platform
  read_db $odb_file
  define_corners {*}$corners
  if {"slow" in $corners} {
    foreach lib [concat $slow_libs $macro_libs] {
      read_liberty -corner slow $lib
    }
  }
  if {"fast" in $corners} {
    foreach lib [concat $fast_libs $fast_macro_libs] {
      read_liberty -corner fast $lib
    }
  }
  source $platform/liberty_suppressions.tcl
  read_sdc $sdc_file
  source $platform/setRC.tcl
  puts "load: [llength [[ord::get_db_block] getInsts]] instances from $odb_file"
}

# Keep-out, south-west corner
proc keepout_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [expr {[$core xMax] - $x0}]
  set height [expr {[$core yMax] - $y0}]
  return [list $x0 $y0 [expr {$x0 + [snap_down [expr {$width / 3}] [site_width]]}] \
                       [expr {$y0 + [snap_down [expr {$height * 2 / 5}] [row_height]]}]]
}

proc site_width {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

proc row_height {} {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

proc snap_down {value grid} {
  return [expr {int($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# Standard cell and macro areas in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set std 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master isCore]} {
      set std [expr {$std + $area}]
    }
  }
  return [list $std $macro]
}

# Standard cell and macro areas in um2 from the synthesis report
# The report rounds macro areas, so each macro count takes its area from the
# SRAM Liberty view.
proc synth_areas {} {
  global macro_libs
  set file [open $::env(ORFS_REPORTS)/synth_stat.txt]
  set text [read $file]
  close $file
  if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> total]} {
    error "no chip area in $::env(ORFS_REPORTS)/synth_stat.txt"
  }
  set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
  set macro 0.0
  foreach lib $macro_libs {
    set name [file rootname [file tail $lib]]
    set view [open $lib]
    regexp {area\s*:\s*([0-9.]+)} [read $view] -> area
    close $view
    if {[regexp -line "^\\s+(\[0-9\]+)\\s+\\S+\\s+$name\$" $hierarchy -> count]} {
      set macro [expr {$macro + $count * $area}]
    }
  }
  return [list [expr {$total - $macro}] $macro]
}

# Tie the supply pins of every cell, dont_touch cells too
# global_connect leaves the pins of a dont_touch cell alone, so the port
# buffers and the clock delay cells stayed off VDD and VSS in r16 (4,706
# pins, which sign-off's grid check found).
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept { $inst setDoNotTouch 1 }
  puts "connect_supplies: [llength $kept] dont_touch cells among them"
}
