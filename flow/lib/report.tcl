# timing, area and threshold mix of a stage, and one summary line for the run table
proc report_stage {name} {
  global report_dir
  set block [ord::get_db_block]

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
  check_setup -verbose > $report_dir/${name}_check_setup.rpt

  set cells 0
  set area 0.0
  set slvt 0
  set lvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
      incr lvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set summary [format "stage %s wns_ns %.3f tns_ns %.3f hold_ns %.3f cells %d cell_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f lvt_pct %.1f" \
    $name [expr {$wns / 1000.0}] [expr {$tns / 1000.0}] [expr {$hold / 1000.0}] $cells $area \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * $slvt / $cells}] [expr {100.0 * $lvt / $cells}]]
  puts $summary
  set out [open $report_dir/${name}_summary.txt w]
  puts $out $summary
  close $out
}
