source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl
source $flow_dir/lib/rework.tcl

set ::clock_tree_built 1
read_stage 4_cts {slow fast}
if {[info exists crosstalk_repair] && [info procs router_crosstalk_repair] ne ""} {
  router_crosstalk_repair $crosstalk_repair
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
source $flow_dir/$level/clock.tcl

# global routes on the level's layers, clock trunks higher
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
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
global_route -congestion_iterations 50

# detailed routes, then fill
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report_dir/5_route_drc.rpt
filler_placement [filler_cells]
global_connect

# slew and timing again on extracted wires: delay cells for hold can end up driving long wires
extract_for_timing 5_route_pre
rework {
  clock_cells_placement LOCKED
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  repair_design
  clock_cells_placement PLACED
} $report_dir/5_route_drc.rpt

# the database is written before extraction, which drops the router's patches
save_stage 5_route
extract_for_timing 5_route
report_stage 5_route
