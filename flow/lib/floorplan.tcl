source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl

read_netlist $stage_dir/1_synth.v

# outline: cell area after the scan swap, with growth for the clock tree and repair
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx} [$master getName] SDFHx scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# die of the given height over width, whose core inside the margin has that area, unless the level
# derives its outline itself or gives it
set a $aspect
set m $core_margin
if {[info procs level_outline] ne ""} {
  lassign [level_outline] die_width die_height
} elseif {[info exists outline]} {
  lassign $outline die_width die_height
} else {
  set die_width [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
  set die_width [expr {round($die_width / 0.054) * 0.054}]
  set die_height [expr {round($die_width * $a / 0.27) * 0.27}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macros and pin edges of the level, which may name channels for routing alone
set routing_channels {}
source $flow_dir/$level/floorplan.tcl

# scan flops, stitched in name order until the cells are placed
swap_scan_flops scan_en
if {[info procs level_stitch] ne ""} {
  level_stitch name
} elseif {$scan_chains > 0} {
  stitch_scan_chains $scan_chains name
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width
foreach channel $routing_channels {
  keep_clear {*}$channel
}

# power grid
source [level_script grid.tcl]

# pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan
