source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl
source $flow_dir/lib/rework.tcl

# a round of edits on the routed layout, timed on its extracted wires
set ::clock_tree_built 1
read_stage 5_route [expr {[info exists eco_corners] ? $eco_corners : {slow fast}}]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 5_1_eco_pre

# port budgets from the mean arrival on the propagated, extracted tree, as sign-off takes them. Read with
# ideal clocks, they counted from an arbitrary register, 28 ps late on the slice's inputs; the SPEF goes in
# again because the SDC's loads come after it
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $stage_dir/5_1_eco_pre.spef

# the level's edits, then the touched nets routed again
rework {source $flow_dir/$level/eco.tcl} $report_dir/5_1_eco_drc.rpt

save_stage 5_1_eco
extract_for_timing 5_1_eco
report_stage 5_1_eco
