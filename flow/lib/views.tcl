source [file join [file dirname [info script]] setup.tcl]

# one corner a session: with several loaded, every view takes the slow clock-to-output
set corner $env(VIEW_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $stage_dir/6_final.odb

# no port drivers: the level above times its own drivers, and the model would count them into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]

extract_for_timing views_$corner
file mkdir $stage_dir/views
write_timing_model -library_name ${design}_$corner $stage_dir/views/${design}_$corner.lib

# the mean latency of the level's registers, by which the level above brings them in step with its own
set channel [open $stage_dir/views/${design}_$corner.latency w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
