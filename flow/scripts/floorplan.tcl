# Zurna-OFE floorplan

source flow/scripts/load.tcl
load_design $::env(ORFS_RESULTS)/1_synth.odb flow/constraints/flow.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]

# Set the frozen core
# The outline was sized at RTL freeze, so that the synthesized cells and
# SRAMs filled 54% of the core less the keep-out, with a width 1.7 times the
# height. It stays fixed since then, whatever a new synthesis gives.
lassign [synth_areas] std_area macro_area
set core_w 316.98
set core_h 186.57
set target 0.54
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $std_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um" $core_w $core_h]

# Create the core
# The die needs a margin, because pdngen drops the vias of rails that lie on
# the die edge (PDN-0195). 2.16 um is on both the row grid and the M4 track
# grid that place_macro snaps SRAM pins to, so the south SRAMs sit flush.
set margin 2.16
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Keep-out for the PLL next door
# The box comes from keepout_box in database units, which the grid and the
# checks use too. Snapping in microns lost a row to rounding.
set keepout [keepout_box]
set keepout_w [expr {double([lindex $keepout 2] - [lindex $keepout 0]) / $dbu}]
set keepout_h [expr {double([lindex $keepout 3] - [lindex $keepout 1]) / $dbu}]
odb::dbBlockage_create $block {*}$keepout
foreach index {1 2 3 4 5 6 7 8 9} {
  odb::dbObstruction_create $block [$tech findLayer M$index] {*}$keepout
}
puts [format "floorplan: keep-out %.3f x %.3f um" $keepout_w $keepout_h]

# Find the SRAMs
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {. /} [$inst getName]]
    if {[string match fakeram_* $master] && [string match $path/* $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one fakeram under $path, found [llength $found]"
  }
  return [lindex $found 0]
}

set macro_names {u_fft/u_tile0 u_fft/u_tile1 u_fft/u_tile2 u_fft/u_tile3 u_p1/u_align u_p1/u_lag0 u_p1/u_lag1 u_pilot/u_cp_pos}
foreach name $macro_names {
  set macro($name) [find_macro $name]
  set master [$macro($name) getMaster]
  set width($name) [expr {double([$master getWidth]) / $dbu}]
  set height($name) [expr {double([$master getHeight]) / $dbu}]
}
set found_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr found_macros }
}
if {$found_macros != [llength $macro_names]} {
  error "floorplan: the netlist holds $found_macros macros, the plan places [llength $macro_names]"
}

# Size the P1 channel from the P1 logic
# The P1 logic sits between u_align and the lag lines at the target density.
set halo 2.0
set min_channel 14.0
set p1_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_p1/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set p1_area [expr {$p1_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set lag_stack [expr {$height(u_p1/u_lag0) + $height(u_p1/u_lag1) + 2 * $halo}]
set p1_channel [expr {max(20.0, $p1_area / ($target * $lag_stack))}]

# Keep the lag lines over the keep-out, clear of the south row. P1 logic that
# does not fit the channel spreads east of them.
set p1_limit [expr {$keepout_w - $width(u_p1/u_align) - $width(u_p1/u_lag0) - 2 * $halo}]
set p1_channel [expr {floor(min($p1_channel, $p1_limit) / $site_w) * $site_w}]
puts [format "floorplan: P1 logic %.1f um2, P1 channel %.3f um" $p1_area $p1_channel]

# Each facing tile pair shares a channel for its bank registers and the pin
# escapes of both macros.
set tile_channel 20.0

# Place the SRAMs
# Positions count from the core origin and snap to the site grid.
proc put_macro {name x y orient} {
  global macro site_w row_h margin dbu
  set x [expr {$margin + round($x / $site_w) * $site_w}]
  set y [expr {$margin + round($y / $row_h) * $row_h}]
  place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orient
  set box [$macro($name) getBBox]
  puts [format "floorplan: %-16s %-4s at %.3f %.3f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set above_keepout [expr {$keepout_h + $halo}]
set stacked [expr {($core_h - $keepout_h) >= $lag_stack}]
set x_south [expr {$keepout_w + $halo}]
if {$stacked} {
  put_macro u_p1/u_align 0 $above_keepout MY
  set lag_x [expr {$width(u_p1/u_align) + $p1_channel}]
  put_macro u_p1/u_lag0 $lag_x $above_keepout R0
  put_macro u_p1/u_lag1 $lag_x [expr {$above_keepout + $height(u_p1/u_lag0) + 2 * $halo}] R0
} else {
  # Three fifths of the height cannot hold the stacked lag lines, so u_align
  # joins the south row and the lag lines stand side by side.
  puts "floorplan: [format %.1f [expr {$core_h - $keepout_h}]] um above the keep-out, lag lines side by side"
  put_macro u_p1/u_lag0 0 $above_keepout MY
  put_macro u_p1/u_lag1 [expr {$width(u_p1/u_lag0) + $p1_channel}] $above_keepout R0
  put_macro u_p1/u_align $x_south 0 MY
  set x_south [expr {$x_south + $width(u_p1/u_align) + $tile_channel}]
}
put_macro u_fft/u_tile0 $x_south 0 MY
set x_south [expr {$x_south + $width(u_fft/u_tile0) + $tile_channel}]
put_macro u_fft/u_tile1 $x_south 0 R0
set x_south [expr {$x_south + $width(u_fft/u_tile1) + 2 * $halo}]
put_macro u_fft/u_tile2 $x_south 0 MY
set x_south [expr {$x_south + $width(u_fft/u_tile2) + $tile_channel}]
put_macro u_fft/u_tile3 $x_south 0 R0
set tiles_east [expr {$x_south + $width(u_fft/u_tile3)}]
put_macro u_pilot/u_cp_pos [expr {$core_w - $width(u_pilot/u_cp_pos)}] 0 R0
if {$tiles_east + $halo > $core_w - $width(u_pilot/u_cp_pos) - $halo} {
  error "floorplan: the south row does not fit the core width"
}
foreach name $macro_names {
  $macro($name) setPlacementStatus FIRM
}

# Block narrow channels
# Any gap under 14 um between two macros, a macro and the keep-out, or a macro
# and the core edge gets a hard placement blockage, because it cannot hold a
# tapped row or route its cells.
set boxes [list [list 0 0 $keepout_w $keepout_h]]
foreach name $macro_names {
  set box [$macro($name) getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box yMin]) / $dbu - $margin}] \
                      [expr {double([$box xMax]) / $dbu - $margin}] [expr {double([$box yMax]) / $dbu - $margin}]]
}
set walls [list [list -1 0 0 $core_h] [list $core_w 0 [expr {$core_w + 1}] $core_h] \
                [list 0 -1 $core_w 0] [list 0 $core_h $core_w [expr {$core_h + 1}]]]
set channel_count 0
proc block_gap {x0 y0 x1 y1} {
  global dbu channel_count margin
  if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} { return }
  odb::dbBlockage_create [ord::get_db_block] [expr {round(($margin + $x0) * $dbu)}] [expr {round(($margin + $y0) * $dbu)}] \
    [expr {round(($margin + $x1) * $dbu)}] [expr {round(($margin + $y1) * $dbu)}]
  incr channel_count
}
set others [concat $boxes $walls]
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $others {
    if {$a eq $b} continue
    lassign $b bx0 by0 bx1 by1
    set low_y [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    if {$high_y > $low_y && $bx0 >= $ax1 && $bx0 - $ax1 < $min_channel} {
      block_gap $ax1 $low_y $bx0 $high_y
    }
    set low_x [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$high_x > $low_x && $by0 >= $ay1 && $by0 - $ay1 < $min_channel} {
      block_gap $low_x $ay1 $high_x $by0
    }
  }
  # Mirror the test towards the west and the south edges
  if {$ax0 > 0 && $ax0 < $min_channel} { block_gap 0 $ay0 $ax0 $ay1 }
  if {$ay0 > 0 && $ay0 < $min_channel} { block_gap $ax0 0 $ax1 $ay0 }
}
puts "floorplan: $channel_count narrow channels blocked"

# Cut rows at the macros and the keep-out
# The first row above the keep-out goes too, because its lower rail lies on
# the keep-out edge, where the routing obstruction takes it away.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $min_channel
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [lindex $keepout 3] || [$box xMin] >= [lindex $keepout 2]} continue
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set end [$box xMax]
  odb::dbRow_destroy $row
  incr cut
  set start [lindex $keepout 2]
  set sites [expr {($end - $start) / [$site getWidth]}]
  if {$sites * $site_w >= $min_channel} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
puts "floorplan: $cut rows cut at the keep-out"

# Pins
# Memory ports go north, the rest east. clk enters at the middle of the east
# edge, and scan takes the south end of the east edge.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}
set tile_pair_west [expr {double([[$macro(u_fft/u_tile2) getBBox] xMin]) / $dbu}]
set tile_pair_east [expr {double([[$macro(u_fft/u_tile3) getBBox] xMax]) / $dbu}]
set front_end_west [expr {$die_w * 0.05}]
set front_end_east [expr {$tile_pair_west - 4.0}]
set_io_pin_constraint -pin_names [port_names mem_rd_*] -region [format "top:%.3f-%.3f" $front_end_west $front_end_east]
set_io_pin_constraint -pin_names [port_names mem_wr_*] -region [format "top:%.3f-%.3f" [expr {$tile_pair_west - 10.0}] [expr {$tile_pair_east + 30.0}]]
set_io_pin_constraint -pin_names [concat [port_names desc_*]] -region [format "right:%.3f-%.3f" [expr {$die_h * 0.78}] [expr {$die_h * 0.98}]]
set_io_pin_constraint -pin_names [concat [port_names stat_*]] -region [format "right:%.3f-%.3f" [expr {$die_h * 0.56}] [expr {$die_h * 0.76}]]
set_io_pin_constraint -pin_names {rst_n} -region [format "right:%.3f-%.3f" [expr {$die_h * 0.44}] [expr {$die_h * 0.48}]]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] hclk hresetn] -region [format "right:%.3f-%.3f" [expr {$die_h * 0.18}] [expr {$die_h * 0.42}]]
set_io_pin_constraint -pin_names [port_names scan_*] -region [format "right:%.3f-%.3f" [expr {$die_h * 0.02}] [expr {$die_h * 0.16}]]
place_pin -pin_name clk -layer M4 -location [list $die_w [expr {$die_h / 2.0}]] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_channel

# Report the floorplan
lassign [cell_areas] std_now macro_now
set free [expr {$core_w * $core_h - $keepout_w * $keepout_h}]
set utilization [expr {($std_area + $macro_area) / $free}]
set report [open $flow_build/reports/floorplan.txt w]
puts $report [format "core_um %.3f %.3f" $core_w $core_h]
puts $report [format "keepout_um %.3f %.3f" $keepout_w $keepout_h]
puts $report [format "synth_std_um2 %.1f" $std_area]
puts $report [format "macro_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" $utilization]
puts $report [format "p1_channel_um %.3f" $p1_channel]
puts $report "lag_lines [expr {$stacked ? {stacked} : {side_by_side}}]"
close $report
puts [format "floorplan: utilization %.1f%% of the core less the keep-out" [expr {100 * $utilization}]]

write_db $flow_build/2_1_floorplan.odb
