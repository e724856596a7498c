# Before global routing: repair on the worst tenth of the setup misses, cells off the blocks
set ::env(TNS_END_PERCENT) 10
source $::env(PROJECT_ROOT)/flow/common/off_blocks.tcl
