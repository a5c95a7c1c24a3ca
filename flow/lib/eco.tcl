source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl

# a round of edits on the finished layout, timed on its extracted wires
set ::clock_tree_built 1
read_stage 6_final {slow fast}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# each net's pins and places before the edits
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set here {}
    foreach pin [$net getITerms] {
      lappend here "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $here]
  }
  return $pins
}
remove_fillers
set before [net_pins]
global_route -start_incremental

# the level's edits
source $flow_dir/$level/eco.tcl
detailed_placement
check_placement -verbose

# new and changed nets lose their wires and are routed again
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets routed again"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report_dir/7_eco_drc.rpt

filler_placement [filler_cells]
global_connect

save_stage 7_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
