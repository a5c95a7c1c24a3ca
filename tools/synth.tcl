set platform $env(PLATFORM_DIR)
set out $env(STAGE_DIR)
set_thread_count $env(THREADS)

# slow corner, RVT first: it sets the units and is the base threshold
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells: every flop becomes SDFH after the floorplan, so the list bars flops without a scan twin
set_dont_use $env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written, so that sign-off and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $env(CLOCK_GATE_CELL)

read_rtl -top $env(DESIGN) -ignore_assertions {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# registers loaded under a late input keep their multiplexer, because a leaf clock gate is clocked a
# tree level early and its enable setup is long
if {$env(LATE_INPUTS) ne ""} {
  set late {}
  foreach pin [get_fanout -from [get_ports $env(LATE_INPUTS)] -endpoints_only] {
    set register [regsub {(\[[0-9]+\])*\$.*$} [get_full_name [$pin instance]] {}]
    lappend late [string map [list {[} {\[} {]} {\]}] $register]
  }
  set_clock_gating -except [lsort -unique $late]
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/1_synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
