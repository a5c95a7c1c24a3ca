# One ECO round on the routed top. The edits are plain commands in $env(ECO_EDITS); without it the round
# repairs timing only. Unchanged cells keep their places, and only nets whose pins changed are routed again.
source [file join [file dirname [file dirname [file normalize [info script]]]] lib setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
set from [expr {[info exists env(ECO_FROM)] ? $env(ECO_FROM) : "5_route"}]

# the port budgets count from the built tree
set ::clock_tree_built 1
read_stage $from {slow fast}
set_propagated_clock [all_clocks]
if {[file exists $stage_dir/$from.slow.spef] && [file exists $stage_dir/$from.fast.spef]} {
  read_spef -corner slow $stage_dir/$from.slow.spef
  read_spef -corner fast $stage_dir/$from.fast.spef
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

# where every net's pins are now
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set where {}
    foreach pin [$net getITerms] {
      lappend where [[$pin getInst] getName]/[[$pin getMTerm] getName]@[[$pin getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $where]
  }
  return $pins
}
set before [net_pins]

# cells in place stay there
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# edits
if {[info exists env(ECO_EDITS)]} {
  source $env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the router keeps old wires on nets whose pins did not change
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco_drc.rpt
estimate_parasitics -global_routing
report_stage 6_eco

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage 6_eco
