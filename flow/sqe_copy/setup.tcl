# outline: 2:1 at 52% of the core. The specification derives it from the area that cells, taps and macros
# took in the routed first outline (Outlines from the routed partitions); width on the 0.054 um site pitch,
# height on the 0.27 um row pitch. utilization and growth size a first outline where none is given.
set outline {239.382 120.69}
set utilization 0.52
set aspect 0.5
set growth 1.15
set core_margin 1.08

set macro_halo 2.0
set strap_pitch 5.4
set scan_chains 4
set place_density 0.55

# staging row: the shared pin channel of a mirrored pair, the apron of free tracks under its exit, and
# the gap between backs of neighbouring pairs
set bank_channel 14.0
set bank_apron 6.0
set bank_gap [expr {2 * $macro_halo}]
