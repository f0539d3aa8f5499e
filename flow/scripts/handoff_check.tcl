# Zurna-OFE hand-off read-back in OpenROAD

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "handoff_check: FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "handoff_check: $failures checks failed"
    exit 1
  }
  puts "handoff_check: all checks passed"
  exit 0
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

# Netlist against the kit
if {[info exists ::env(CHECK_NETLIST)]} {
  foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform/lef/$lef
  }
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_verilog $::env(CHECK_NETLIST)
  link_design zurna_ofe
  set block [ord::get_db_block]
  set masters {cell 0 SRAM 0}
  foreach inst [$block getInsts] {
    dict incr masters [expr {[[$inst getMaster] isBlock] ? "SRAM" : "cell"}]
  }
  set ports [llength [$block getBTerms]]
  puts "handoff_check: netlist [file tail $::env(CHECK_NETLIST)], top zurna_ofe, [dict get $masters cell] standard cells,\
    [dict get $masters SRAM] SRAMs, [llength [$block getNets]] nets, $ports ports"
  if {[dict get $masters SRAM] != 8} { fail "[dict get $masters SRAM] SRAMs in the netlist, 8 expected" }
  if {$ports != $::env(CHECK_PORTS)} { fail "$ports ports in the netlist, $::env(CHECK_PORTS) in its header" }
  finish
}

# Abstract
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster zurna_ofe]
if {$master eq "NULL"} {
  fail "$::env(CHECK_LEF) holds no macro zurna_ofe"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff_check: LEF %s, macro zurna_ofe class %s, %.3f x %.3f um" \
  [file tail $::env(CHECK_LEF)] [$master getType] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
lassign [lmap value $::env(CHECK_KEEPOUT) {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1

# Signal pins on their planned edges
set edges {}
set directions {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes $box }
  }
  if {[llength $boxes] == 0} { fail "pin $name has no shape" }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supplies "$name [[$box getTechLayer] getName]"
      if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        fail "supply pin $name has a shape in the keep-out"
      }
    }
    continue
  }
  dict set directions $name [string tolower [$mterm getIoType]]
  set edge ""
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[$box yMax] >= $height} { set edge north } elseif {[$box xMax] >= $width} { set edge east } \
      elseif {[$box yMin] <= 0} { set edge south } elseif {[$box xMin] <= 0} { set edge west }
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      fail "pin $name has a shape in the keep-out"
    }
  }
  set planned [expr {[string match mem_* $name] ? "north" : "east"}]
  if {$edge ne $planned} {
    fail "pin $name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, the plan puts it on the $planned edge"
  } else {
    dict incr edges "$edge $layer"
  }
}
dict for {key count} $edges {
  puts "handoff_check: $count signal pins on the $key"
}

# Supply pins on M8 and M9
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    fail "no $use pin $name"
    continue
  }
  set shapes {}
  foreach layer {M8 M9} {
    if {![dict exists $supplies "$name $layer"]} {
      fail "supply pin $name has no shape on $layer"
    } else {
      lappend shapes "[dict get $supplies "$name $layer"] on $layer"
    }
  }
  puts "handoff_check: supply pin $name, shapes [join $shapes { and }]"
}

# Obstructions over the outline
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
puts "handoff_check: obstructions over the whole outline on [lsort -dictionary $covered]"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $covered} { fail "no obstruction over the outline on $layer" }
}

# Timing model
set handle [open $::env(CHECK_LIBERTY)]
set text [read $handle]
close $handle
regexp {library\s*\(\s*(\S+?)\s*\)} $text -> library
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
read_liberty $::env(CHECK_LIBERTY)
puts "handoff_check: Liberty [file tail $::env(CHECK_LIBERTY)], library $library at $voltage V and $temperature C"
foreach {name use} {VDD primary_power VSS primary_ground} {
  set pattern [format {pg_pin \(%s\) \{[^\}]*pg_type : %s;} $name $use]
  if {![regexp $pattern $text]} { fail "the model has no $use pin $name" }
}

# Link the model under a wrapper of the netlist's ports
read_verilog $::env(CHECK_WRAPPER)
link_design zurna_ofe_wrapper
set block_cell [get_cells u_block]
set lib_cell [get_property $block_cell liberty_cell]
if {$lib_cell eq ""} {
  fail "u_block is not linked to a Liberty cell"
  finish
}
puts "handoff_check: u_block linked to [get_full_name $lib_cell], area [get_property $lib_cell area] um2"

# Compare the ports of netlist, model and abstract
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  incr ports
  set pin [get_pins -quiet u_block/$name]
  if {$pin eq ""} {
    fail "the model has no pin $name"
  } elseif {[get_property $pin direction] ne $direction} {
    fail "pin $name is [get_property $pin direction] in the model and $direction in the netlist"
  }
  if {![dict exists $directions $name]} {
    fail "the abstract has no pin $name"
  } elseif {[dict get $directions $name] ne $direction} {
    fail "pin $name is [dict get $directions $name] in the abstract and $direction in the netlist"
  }
}
set model_pins [llength [get_pins u_block/*]]
puts "handoff_check: $ports netlist ports, $model_pins model pins, [dict size $directions] abstract signal pins"
if {$model_pins != $ports} { fail "the model has $model_pins pins for $ports ports" }
if {[dict size $directions] != $ports} { fail "the abstract has [dict size $directions] signal pins for $ports ports" }

# Clock tree latency in the model
foreach clock {clk hclk} {
  set at [string first "pin(\"$clock\")" $text]
  set pin [string range $text $at [expr {$at + 800}]]
  set latency {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {$at >= 0 && [regexp $pattern $pin -> value]} {
      lappend latency [format "%s %.1f ps" $side $value]
    }
  }
  if {[llength $latency] == 0} { fail "no clock tree latency on $clock" }
  puts "handoff_check: $clock rising latency in the model, [join $latency {, }]"
}

# Time the model with every port budget at 0
# With ideal clocks OpenSTA takes the model's tree latency off its checks, so
# the ports are timed against chip registers balanced to the block's own.
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
set_input_delay 0 -clock clk [get_ports -filter "direction == input" {mem_* desc_* stat_* scan_* rst_n}]
set_input_delay 0 -clock hclk [get_ports -filter "direction == input" {ahb_* hresetn}]
set_output_delay 0 -clock clk [get_ports -filter "direction == output" {mem_* desc_* stat_* scan_*}]
set_output_delay 0 -clock hclk [get_ports -filter "direction == output" ahb_*]
puts [format "handoff_check: ideal clocks and every port at 0 ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
finish
