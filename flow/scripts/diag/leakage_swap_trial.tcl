# Trial: SLVT cells with setup slack back to LVT on a routed database
# A diagnostic for judging the leakage lever, not a flow stage: it reads a
# routed database and its extracted parasitics, swaps every SLVT cell of the
# data paths (not the clock network, not dont_touch cells) whose output pins
# have more than TRIAL_SLACK ps of setup slack at SS to its LVT twin, then
# undoes the swaps on the worst path of each endpoint that falls under
# TRIAL_MARGIN ps, for up to five rounds. It writes no database: it reports
# the swaps kept (TRIAL_OUT, one "instance old new" per line) and the setup
# and hold slack before and after, in the functional and the shift mode.
# Usage: with the FLOW_ENV of flow/Makefile.flow and FLOW_BUILD set to a
# scratch folder, TRIAL_DB=<odb> TRIAL_SPEF=<spef> TRIAL_OUT=<file>
#   openroad -exit -no_splash -threads 4 flow/scripts/diag/leakage_swap_trial.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set threshold [expr {[info exists ::env(TRIAL_SLACK)] ? $::env(TRIAL_SLACK) : 40.0}]
set margin [expr {[info exists ::env(TRIAL_MARGIN)] ? $::env(TRIAL_MARGIN) : 3.0}]
load_design $::env(TRIAL_DB) flow/constraints/func.sdc
stage_setup
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $::env(TRIAL_SPEF) }
read_sdc flow/constraints/func.sdc
report_slack leakage_trial_before
read_shift_repair_sdc
report_slack leakage_trial_before_shift
read_sdc flow/constraints/func.sdc

set clock_cells {}
foreach inst [clock_network_insts] { dict set clock_cells [$inst getName] 1 }

# Candidates by the setup slack of their output pins
set swaps {}
set looked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [string match FILLER* $master] || [string match TAP* $master]} continue
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [dict exists $clock_cells $name]} continue
  set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  incr looked
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [string map {\\ ""} $name]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst > $threshold && $worst < 1e8} { dict set swaps $name [list $master $twin] }
}
puts "leakage_trial: $looked SLVT data cells with an LVT twin, [dict size $swaps] over $threshold ps of setup slack"
dict for {name masters} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
}

# Undo the swaps on the worst path of each endpoint under the margin
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set misses [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
  puts "leakage_trial: round $round, [llength $misses] endpoints under $margin ps"
  if {[llength $misses] == 0} break
  set undo {}
  foreach path_end $misses {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
      set cell_name [get_full_name $cell]
      if {[dict exists $swaps $cell_name]} { lappend undo $cell_name }
    }
  }
  set undo [lsort -unique $undo]
  puts "leakage_trial: round $round, [llength $undo] swaps undone"
  if {[llength $undo] == 0} break
  foreach name $undo {
    [$block findInst [string map {/ /} $name]] swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps $name] 0]]
    dict unset swaps $name
    incr undone
  }
}
puts "leakage_trial: [dict size $swaps] swaps kept, $undone undone"
report_slack leakage_trial_after
read_shift_repair_sdc
report_slack leakage_trial_after_shift
set out [open $::env(TRIAL_OUT) w]
dict for {name masters} $swaps { puts $out "$name [lindex $masters 0] [lindex $masters 1]" }
close $out
