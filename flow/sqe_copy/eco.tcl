# slew and load, timing, then slew and load again for the delay cells that hold repair adds
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
repair_design
