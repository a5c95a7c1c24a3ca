source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

read_stage 2_floorplan

# pins follow a first spread of the cells
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
write_db $stage_dir/3_1_global.odb

# scan chains by place
if {[info procs level_stitch] ne ""} {
  level_stitch place
} elseif {$scan_chains > 0} {
  stitch_scan_chains $scan_chains place
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
repair_design

# setup before the tree, against ideal clocks
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
