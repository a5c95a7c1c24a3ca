source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl

read_stage 3_place {slow fast}
source $flow_dir/$level/clock.tcl

# hold repair also sees the scan shift paths, so the scan enable is left free here
unset_case_analysis [get_ports scan_en]

# tree on the upper layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options
if {[info procs level_after_clock_tree] ne ""} {
  level_after_clock_tree
}
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
clock_cells_placement LOCKED
repair_design
repair_timing -setup -setup_margin $setup_margin
# RVT delay cells for hold: one takes the place of several buffers before an SRAM input
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin

# hold cells on long wires can leave slews that the first pass never saw, and their repair can cost hold
repair_design
repair_timing -hold -hold_margin $hold_margin
clock_cells_placement PLACED
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.rpt
report_stage 4_cts
save_stage 4_cts
