# Clock network power of a tree-stage database, for comparing tree attempts
# OpenSTA's report_power at the slow corner with placement estimates and an
# input activity of 0.1; the Clock group does not depend on that activity.
# This is a flow-stage estimate for comparing trees, not the sign-off power
# figure (signoff's power check reads the workload at TT).
# Usage: DIAG_DB=<odb> with the FLOW_ENV of flow/Makefile.flow,
#   openroad -exit -no_splash -threads 1 flow/scripts/diag/clock_power.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
load_design $::env(DIAG_DB) flow/constraints/func.sdc {slow}
stage_setup
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power
