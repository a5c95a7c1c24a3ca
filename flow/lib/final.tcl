source [file join [file dirname [info script]] setup.tcl]

# the routed layout after its ECO round as the level's result, and its abstract for the level above
read_stage 5_1_eco
file mkdir $stage_dir/views
write_abstract_lef -bloat_occupied_layers $stage_dir/views/$design.lef
save_stage 6_final
