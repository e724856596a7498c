# Bad input of the flat timing check: 100 ps more than its slack on the last net of the worst setup path

set path [lindex [find_timing_paths -path_delay max] 0]
set slack [get_property $path slack]
set points [get_property $path points]
set driver [get_property [lindex $points end-1] pin]
set load [get_property [lindex $points end] pin]
set delay [expr {$slack + 100.0}]
set_assigned_delay -net -max -from $driver -to $load $delay
puts [format "planted delay %.1f ps from %s to %s, on a path with setup slack %+.1f ps" \
  $delay [get_full_name $driver] [get_full_name $load] $slack]
