source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl
source $flow_dir/lib/rework.tcl

# a round of edits on the routed layout, timed on its extracted wires
set ::clock_tree_built 1
read_stage 5_route {slow fast}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 5_1_eco_pre

# the level's edits, then the touched nets routed again
rework {source $flow_dir/$level/eco.tcl} $report_dir/5_1_eco_drc.rpt

save_stage 5_1_eco
extract_for_timing 5_1_eco
report_stage 5_1_eco
