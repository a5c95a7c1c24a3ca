# slew, load and timing on the extracted wires; cells that the edits add stay out of the sensor's halo and
# clock zone, whose placement blockages hold for them too
repair_design

# flat timing reads the partitions' input paths up to 10 ps worse than their timing views
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
