add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the mesh follows the bumps: VDD straps on the VDD bump columns and rows; VSS M9 straps half a strap pitch
# beside them, VSS M8 straps a third and two thirds of a pitch
lassign $bump_first_vdd bump_x bump_y
set mesh_x_offset [expr {fmod($bump_x - $core_margin, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y - $core_margin, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# rails and M5 straps in the top's own regions, the M8 and M9 mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
# The grid generator keeps one strap set a layer, so the set names its nets in turn: per mesh pitch one VDD strap
# and two VSS straps, 1.292 um apart (the deck wants 1 um between long M8 edges). The second VSS strap brings
# VSS stacks nearer the partitions' pin rows, where the drop analysis loads their current (run record ir-3).
set vdd_offset [expr {$mesh_y_offset - 0.24}]
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing [expr {$mesh_pitch / 3.0 - $mesh_strap_width}] \
  -pitch $mesh_pitch -offset $vdd_offset -extend_to_boundary -nets {VDD VSS VSS}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# partitions and sensor: stacks from the mesh straight down to their M5 supply pins
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [list $slice_cell $copy_cell tsense] -halo {0 0 0 0}
add_pdn_connect -grid blocks -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_columns $stack_max_columns

# binding RAM: its M4 supply bars under the top's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $bind_ram_cell] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# No wire may cross the sensor's clock zone, so that no other clock can. Over M1 to M5 the floorplan blocks it;
# here M6 and M7 follow, after pdngen, which would otherwise leave out the sensor's supply stacks. The sensor's
# own nets reach its west-edge pins through a corridor on M6, which leads only to those pins.
set zone [list [expr {$sensor_x - $sensor_clock_zone}] [expr {$sensor_y - $sensor_clock_zone}] \
  [expr {$sensor_right + $sensor_clock_zone}] [expr {$sensor_top + $sensor_clock_zone}]]
lassign $zone zone_left zone_bottom zone_right zone_top
set corridor_right [expr {$sensor_x + 0.5}]
set corridor_bottom [expr {$sensor_y + 1.0}]
set corridor_top [expr {$sensor_top - 2.0}]
set pieces(M6) [list \
  [list $zone_left $zone_bottom $zone_right $corridor_bottom] \
  [list $zone_left $corridor_top $zone_right $zone_top] \
  [list $corridor_right $corridor_bottom $zone_right $corridor_top]]
set pieces(M7) [list $zone]
foreach layer_name {M6 M7} {
  foreach piece $pieces($layer_name) {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}[lmap value $piece {ord::microns_to_dbu $value}]
  }
}
