# After detailed placement: setup repair on the placed design
# Hold waits for the clock tree. New buffers join the grid before and after.
global_connect
estimate_parasitics -placement
# The flow drops SETUP_SLACK_MARGIN at this stage, so a level that needs a
# margin here names it in PLACE_SETUP_MARGIN.
if { [info exists ::env(PLACE_SETUP_MARGIN)] } {
  repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
} else {
  repair_timing_helper -setup
}
source $::env(PROJECT_ROOT)/flow/common/clamp_guard.tcl
detailed_placement
global_connect
estimate_parasitics -placement
