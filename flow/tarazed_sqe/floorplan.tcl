set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# place_macro puts the macro's pins on the routing tracks, which its abstract needs for pin access
proc place_fixed {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

proc lower_left {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

# partition origins on the M4 and M5 track pitch, so that their pins stay on tracks; columns also on the sites
set row_height 0.27
set track_grid 0.048
set column_grid 0.432

# slices: north row, against the core's north edge, channels between them
set slices [instances_of $slice_cell]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] instances of $slice_cell, four expected"
}
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set slice_y [snap_down [expr {$core_top - $slice_height}] $track_grid]
set index 0
foreach inst $slices {
  place_fixed $inst [snap [expr {$core_left + $index * ($slice_width + $partition_channel)}] $column_grid] $slice_y
  incr index
}
set slice_y [lindex [lower_left [lindex $slices 0]] 1]

# The slices' south pins sit on M5 two tracks apart and are reached from below. A thin M6 blockage along that
# edge keeps the router from dropping onto neighbouring pins from M6, where their line ends come too close.
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block [$tech findLayer M6] [$box xMin] [ord::microns_to_dbu [expr {$slice_y - 0.1}]] \
    [$box xMax] [ord::microns_to_dbu [expr {$slice_y + 0.2}]]
}
set slice_row_right [expr {[ord::dbu_to_microns [[[lindex $slices end] getBBox] xMax]]}]

# copy partition: east edge in line with the last slice, one channel under the slices
set copy [lindex [instances_of $copy_cell] 0]
set copy_width [macro_width $copy]
set copy_height [macro_height $copy]
set copy_x [snap_down [expr {$slice_row_right - $copy_width}] $track_grid]
set copy_y [snap_up [expr {$slice_y - $slice_copy_gap - $copy_height}] $track_grid]
if {$copy_y - $core_bottom < 14.0} {
  error "floorplan: [format %.1f [expr {$copy_y - $core_bottom}]] um south of the copy partition, under the 14 um a row needs for its taps"
}
place_fixed $copy $copy_x $copy_y
lassign [lower_left $copy] copy_x copy_y
set copy_top [expr {$copy_y + $copy_height}]

# channels: soft blockages keep the placer's logic out, so that only repeaters and flops added by repair land there
set channels {}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lappend channels [list [ord::dbu_to_microns [[$west getBBox] xMax]] $slice_y [ord::dbu_to_microns [[$east getBBox] xMin]] $core_top]
}
lappend channels [list $copy_x $copy_top $slice_row_right $slice_y]
foreach channel $channels {
  [hard_blockage {*}$channel] setSoft
}

# sensor: against the copy partition's west edge, level with u_bank0, centred near a point midway between bumps
lassign $bank0_offset bank0_dx bank0_dy
set bank0_top [expr {$copy_top - $bank0_dy}]
set bank0_bottom [expr {$bank0_top - $bank0_height}]
lassign $bump_first_vdd bump_x bump_y
set midway_first_x [expr {$bump_x + $bump_offset / 2.0}]
set midway_first_y [expr {$bump_y + $bump_offset / 2.0}]
set sensor [$block findInst $sensor_instance]
set sensor_width [macro_width $sensor]
set sensor_height [macro_height $sensor]
set wanted_y [expr {$midway_first_y + $bump_offset * round((($bank0_top + $bank0_bottom) / 2.0 - $midway_first_y) / $bump_offset)}]
set wanted_y [expr {min(max($wanted_y, $bank0_bottom + $sensor_height / 2.0), $bank0_top - $sensor_height / 2.0)}]
set sensor_x [snap_down [expr {$copy_x - $sensor_halo - $sensor_width}] 0.192]
set sensor_y [snap [expr {$wanted_y - $sensor_height / 2.0}] 0.064]
place_fixed $sensor $sensor_x $sensor_y
lassign [lower_left $sensor] sensor_x sensor_y
set sensor_right [expr {$sensor_x + $sensor_width}]
set sensor_top [expr {$sensor_y + $sensor_height}]
set centre_x [expr {$sensor_x + $sensor_width / 2.0}]
set centre_y [expr {$sensor_y + $sensor_height / 2.0}]
set midway_x [expr {$midway_first_x + $bump_offset * round(($centre_x - $midway_first_x) / $bump_offset)}]
set bank0_x [expr {$copy_x + $bank0_dx + 8.36}]
puts [format "floorplan: %s centre (%.2f, %.2f), %.1f um from u_bank0's centre, (%.1f, %.1f) um from the point midway between bumps" \
  $sensor_instance $centre_x $centre_y [expr {hypot($centre_x - $bank0_x, $centre_y - ($bank0_top + $bank0_bottom) / 2.0)}] \
  [expr {$centre_x - $midway_x}] [expr {$centre_y - $wanted_y}]]
if {hypot($centre_x - $midway_x, $centre_y - $wanted_y) > $bump_midway_tolerance} {
  puts "floorplan: the sensor is no longer midway between bumps; move bump_first_vdd with the chip's bump map"
}

# sensor keep-outs: a hard halo, and a zone free of other clocks that holds no cell at all
hard_blockage [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_right + $sensor_halo}] [expr {$sensor_top + $sensor_halo}]
hard_blockage [expr {$sensor_x - $sensor_clock_zone}] [expr {$sensor_y - $sensor_clock_zone}] \
  [expr {$sensor_right + $sensor_clock_zone}] [expr {$sensor_top + $sensor_clock_zone}]

# no M1 to M5 routing over sensor and halo; the blockage reaches out to the clock zone, so that the grid
# puts no straps or stacks there that would narrow the way to the sensor's pins
foreach layer_name $sensor_keepoff_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [ord::microns_to_dbu [expr {$sensor_x - $sensor_clock_zone}]] [ord::microns_to_dbu [expr {$sensor_y - $sensor_clock_zone}]] \
    [ord::microns_to_dbu [expr {$sensor_right + $sensor_clock_zone}]] [ord::microns_to_dbu [expr {$sensor_top + $sensor_clock_zone}]]
}

# rows stop short of the clock zone, so that no tap, endcap or filler lands in it; a row whose rail the zone's
# blockage touches goes too, because the grid cannot reach that rail
set zone_left [ord::microns_to_dbu [expr {$sensor_x - $sensor_clock_zone}]]
set zone_right [ord::microns_to_dbu [expr {$sensor_right + $sensor_clock_zone}]]
set zone_bottom [ord::microns_to_dbu [expr {$sensor_y - $sensor_clock_zone - $row_height}]]
set zone_top [ord::microns_to_dbu [expr {$sensor_top + $sensor_clock_zone + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $zone_left || [$box xMin] >= $zone_right || [$box yMax] <= $zone_bottom || [$box yMin] >= $zone_top} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($zone_left - $row_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x + (($zone_right - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_end - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# binding RAM: south-west region, pins facing the west ports
set region_top [expr {$slice_y - $slice_copy_gap}]
set ram [lindex [instances_of $bind_ram_cell] 0]
set ram_x [snap [expr {$core_left + $bind_ram_from_west}] $column_grid]
set ram_y [snap [expr {($core_bottom + $region_top - [macro_height $ram]) / 2.0}] $row_height]
place_macro_facing $ram $ram_x $ram_y west

# ports: host side on the west edge below the slices, channel side on the east edge level with its partition
pins_on_edge left $west_ports [expr {$core_bottom + 2.0}] [expr {$region_top - 2.0}]
pins_on_edge right $east_slice_ports [expr {$slice_y + 2.0}] [expr {$core_top - 2.0}]
pins_on_edge right $east_copy_ports [expr {$copy_y + 2.0}] [expr {$copy_top - 2.0}]
