source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl
source $flow_dir/lib/rework.tcl

# a round of edits on the finished layout, timed on its extracted wires
set ::clock_tree_built 1
read_stage 6_final {slow fast}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the level's edits, then the touched nets routed again
rework {source $flow_dir/$level/eco.tcl} $report_dir/7_eco_drc.rpt

save_stage 7_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
