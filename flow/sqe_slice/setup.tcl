# outline: 2:3 at 55% of the core, with 15% growth through clock tree and repair
set utilization 0.55
set aspect 1.5
set growth 1.15
set core_margin 1.08

set macro_halo 2.0
set strap_pitch 5.4
set scan_chains 5
set place_density 0.62
