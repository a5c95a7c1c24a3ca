set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set top $env(FLAT_TOP)
set out $env(FLAT_REPORTS)
file mkdir $out
set summary [open $out/summary.txt w]

if {[catch {
  # inputs
  set block_spefs $env(FLAT_BLOCK_SPEFS)
  set inputs [concat $env(FLAT_LIBS) $env(FLAT_NETLISTS) $env(FLAT_TOP_SPEF) [dict values $block_spefs] $env(FLAT_SDC)]
  set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
  if {[llength $missing]} { error "cannot read [join [lsort -unique $missing] {, }]" }
  set listing [open $out/inputs.txt w]
  foreach file $inputs {
    puts $listing "[clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}] [file normalize $file]"
  }
  close $listing

  foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes $top]} { error "$top has instances of cells that no netlist or library defines" }

  # each block must stand as its own netlist, never as a library view
  dict for {instance spef} $block_spefs {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} { error "$instance is not a module of the netlists read" }
  }

  # parasitics
  # A block's file joins its port nets to the top's nets, which must be read already. Reading any file again
  # would replace those joins or add the block's wires twice, so each is read once, ahead of the SDC. The
  # SDCs set their loads before they first ask for an arrival, so no reduced net misses a load.
  read_spef $env(FLAT_TOP_SPEF)
  dict for {instance spef} $block_spefs {
    read_spef -path $instance $spef
  }

  # constraints
  # A scale below 1 shortens every clock that the SDC creates, to see the check fail. It scales them alike,
  # so clocks that the SDC relates keep a common period.
  if {[info exists env(FLAT_PERIOD_SCALE)] && $env(FLAT_PERIOD_SCALE) ne ""} {
    rename create_clock sdc_create_clock
    proc create_clock {args} {
      set at [expr {[lsearch -exact $args -period] + 1}]
      lset args $at [expr {[lindex $args $at] * $::env(FLAT_PERIOD_SCALE)}]
      sdc_create_clock {*}$args
    }
  }
  set ::clock_tree_built 1
  read_sdc $env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  set_cmd_units -time ns -capacitance fF
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set report [open $out/annotation.rpt w]
  puts $report $annotation
  close $report
  if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read the parasitic annotation report" }

  # drivers without parasitics, or with them in part; one that drives nothing (an unread port bit, a spare
  # output of a cell) is left out
  set unannotated 0
  set bare [open $out/unannotated.txt w]
  foreach name [lmap text [split $annotation \n] { if {![regexp {^ (\S+)$} $text -> pin]} continue; set pin }] {
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    # a cell output that the netlist leaves out of the instance has no net, which the timer gives as NULL
    if {$pin ne "" && $net in {"" NULL}} continue
    if {$net ne ""} {
      set pins [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet [get_full_name $net]]]}]
      if {$pins < 2} continue
    }
    incr unannotated
    puts $bare $name
  }
  close $bare

  # slack by side
  set line [format "%-6s %-3s" $mode $corner]
  set failed [expr {$unannotated > 0}]
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set ends {}
    set violators [open $out/${check}_violators.txt w]
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      set pin [get_full_name [get_property $end endpoint]]
      if {$slack >= 0 || [dict exists $ends $pin]} continue
      dict set ends $pin 1
      puts $violators [format "%9.4f %s <- %s" $slack $pin [get_full_name [get_property $end startpoint]]]
    }
    close $violators

    # the nearest endpoints, met or not, of all paths and of those from register to register (a port's
    # name has no divider)
    set nearest [open $out/${check}_nearest.txt w]
    set internal [open $out/${check}_internal.txt w]
    set count 0
    set inside 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set text [format "%9.4f %s <- %s" [get_property $end slack] $to $from]
      if {[incr count] <= 20} { puts $nearest $text }
      if {[string match */* $from] && [string match */* $to] && [incr inside] <= 20} { puts $internal $text }
    }
    close $nearest
    close $internal

    append line [format "  %s WNS %8.4f TNS %9.4f violators %5d" $check $worst $total [dict size $ends]]
    if {$worst < 0} { set failed 1 }
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$check.rpt
  }

  # mean clock latency of the top's own registers and of each block's, midway between early and late; a
  # block far from the others moves the die's mean, from which the port budgets count
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set block [lindex [split [get_full_name $pin] /] 0]
      if {![dict exists $block_spefs $block]} { set block $top }
      dict lappend groups [list $clock $block] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  set listing [open $out/clock_latency.txt w]
  dict for {key values} [lsort -stride 2 -index 0 $groups] {
    puts $listing [format "%-8s %-12s %6d registers  mean %6.1f ps  min %6.1f  max %6.1f" {*}$key [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  close $listing

  append line [format "  unannotated %d  %s" $unannotated [expr {$failed ? "FAIL" : "PASS"}]]
  puts $summary $line
  puts $line
} message]} {
  puts $summary [format "%-6s %-3s  ERROR %s" $mode $corner $message]
  close $summary
  puts "flat timing $mode $corner: $message"
  exit 1
}
close $summary
exit $failed
