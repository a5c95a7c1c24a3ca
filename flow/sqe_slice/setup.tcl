# outline: 2:3 at 55% of the core. The specification derives it from the area that cells, taps and macros
# took in the routed first outline (Outlines from the routed partitions); width on the 0.054 um site pitch,
# height on the 0.27 um row pitch. utilization and growth size a first outline where none is given.
set outline {88.398 131.49}
set utilization 0.55
set aspect 1.5
set growth 1.15
set core_margin 1.08

set macro_halo 2.0
set strap_pitch 5.4
set scan_chains 5
set place_density 0.62

# the edits on the routed layout see the typical corner too, where the inputs' hold is tightest
set eco_corners {slow typical fast}
