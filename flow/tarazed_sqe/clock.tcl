# tree buffers in RVT, clusters as in the partitions
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 40

# clock pin of a macro: its rising arrival in the slow corner
proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

# the mean register latency of a block's own tree, from the file beside its slow view, else the
# max_clock_tree_path of that view (first entry); 0 without either
proc view_clock_latency {master} {
  global env
  foreach file $env(MACRO_LIBS) {
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} {
      set start [string first "cell ($master)" $text]
    }
    if {$start < 0} continue
    set mean [file rootname $file].latency
    if {[file exists $mean]} {
      return [string trim [read [set channel [open $mean]]][close $channel]]
    }
    if {[regexp -start $start {max_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.]+)} $text -> latency]} {
      return $latency
    }
    return 0.0
  }
  return 0.0
}

proc level_after_clock_tree {} {
  global clock_buffers clock_balanced_macros
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1

  # axi_clk and clk meet on synchronous paths, and the small axi_clk tree comes out far earlier than the core's.
  # Buffers at its root delay it to the core tree's mean latency, within half a buffer.
  set core_latency [mean_clock_arrival clk slow]
  set axi_latency [mean_clock_arrival axi_clk slow]
  set added 0
  while {$core_latency - $axi_latency > 10.0 && $added < 40} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets -of_objects [get_ports axi_clk]] \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
    set axi_latency [mean_clock_arrival axi_clk slow]
    incr added
  }
  puts [format "clock: axi_clk delayed by %d buffers to %.0f ps, clk at %.0f ps" $added $axi_latency $core_latency]

  # The tree builder puts macros on a tree of their own and clocks them ahead of the registers around them.
  # Buffers before the clock pin of each macro in clock_balanced_macros, and of each partition whose view gives
  # the latency of its own tree, bring its flops to their clock's mean register latency within half a buffer.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set inside [view_clock_latency $master]
    if {$master ni $clock_balanced_macros && $inside <= 0.0} continue
    set pin [get_pins [$inst getName]/clk]
    set clock [clock_source [$inst findITerm clk]]
    set target [mean_clock_arrival $clock slow]
    set added 0
    while {$target - [pin_arrival $pin] - $inside > 10.0 && $added < 20} {
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin \
        -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock: %s %d buffers, at %.0f ps against %.0f ps of %s" [$inst getName] $added \
      [expr {[pin_arrival $pin] + $inside}] $target $clock]
  }
  set ::clock_tree_built 0
}
