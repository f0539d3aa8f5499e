# Zurna-OFE power grid

source flow/scripts/load.tcl
load_design $flow_build/2_2_scan.odb flow/constraints/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The budget is 3% (19 mV) on each rail for about 84 mW (60 mW of logic and
# 3 mW for each of eight SRAMs), about 4 uA/um2 over the core. The drops below
# are for current spread evenly and fed from both ends of each segment.
#   M1/M2 rails between M5 straps 5.4 um apart: under 0.3 mV
#   M5, 0.12 um, 5.4 um pitch, fed by M6 every 10.8 um: about 1.3 mV
#   M6, 0.288 um, 10.8 um pitch, fed by M7 every 21.6 um: about 3.5 mV
#   M7, 0.544 um, 21.6 um pitch, fed by M8 every 21.6 um: about 3.5 mV
#   M8 and M9, 1.6 um, 21.6 um pitch, the supply pins: the rest, with the vias
# M8 and M9 stay power only, and the straps take 15% of them.
# Current is not spread evenly: in r15 the clock balancing cells packed
# together gave 3.12% at one place with M5 straps 10.8 um apart. The M5
# straps are therefore 5.4 um apart, as over the SRAMs, which halves the
# current that each carries and quarters the rail drop between them, for
# 7% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias apart
# pdngen's default arrays break the V6 spacing rule and the M8 to M9 via rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# Each SRAM has its supply on M4. M5 straps cross it and meet the core M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the keep-out
# pdngen keeps out of the routing obstructions there, and this makes sure.
lassign [keepout_box] kx0 ky0 kx1 ky1
set inside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $kx1 && [$box yMin] < $ky1 && [$box xMax] > $kx0 && [$box yMax] > $ky0} {
        incr inside
      }
    }
  }
}
if {$inside > 0} {
  error "pdn: $inside grid shapes lie in the keep-out"
}

write_db $flow_build/2_3_pdn.odb
