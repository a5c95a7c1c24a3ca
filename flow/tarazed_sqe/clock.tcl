source $flow_dir/lib/scan.tcl

# tree buffers in RVT, clusters as in the partitions
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 40

# clock pin of a macro: its rising arrival in the slow corner
proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc level_after_clock_tree {} {
  global clock_buffers macro_clock_latency clock_balanced_macros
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
  # Buffers before the clock pin of each macro listed in clock_balanced_macros bring it to its clock's mean
  # register latency (for a partition, its flops behind its own tree), within half a buffer, to spare hold repair.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_balanced_macros} continue
    set pin [get_pins [$inst getName]/clk]
    set clock [clock_source [$inst findITerm clk]]
    set inside [expr {[dict exists $macro_clock_latency $master] ? [dict get $macro_clock_latency $master] : 0.0}]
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
