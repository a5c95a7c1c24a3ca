# each signal net's pins and their places, to find the nets that edits touch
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

# new nets and nets whose pins changed since the snapshot lose their wires
proc unroute_changed {before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# a round of edits on a routed layout: fill out, the edits, legal places, the touched nets routed again
proc rework {edits report} {
  global signal_layers
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  uplevel #0 $edits
  detailed_placement
  check_placement -verbose
  puts "rework: [unroute_changed $before] nets routed again"
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report
  filler_placement [filler_cells]
  global_connect
}
