# Partitions on the extracted tree: the placement estimates that the tree stage balanced them by differ from
# the routed wires by up to 20 ps from one partition to the next (run record clocks-3). Delay buffers at a
# partition's clock pin come off while it is late and go on while it is early, each judged by its own delay.
source [file join [file dirname [info script]] clock.tcl]
proc level_block_clocks {clock limit} {
  global clock_buffers
  set block [ord::get_db_block]
  set target [mean_clock_arrival $clock slow]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [view_clock_latency [[$inst getMaster] getName]] > 0.0} {
      lappend blocks $inst
    }
  }
  foreach inst $blocks {
    set inside [view_clock_latency [[$inst getMaster] getName]]
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set late [expr {[pin_arrival $pin] + $inside - $target}]
    set before $late
    set removed 0
    while {$late > $limit} {
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      if {[llength $driver] != 1} break
      set step [expr {[pin_arrival $pin] - [get_property [get_pins -of_objects $driver -filter "direction==input"] arrival_max_rise]}]
      if {$late < $step / 2.0 || ![drop_clock_delay $inst $pin]} break
      set late [expr {$late - $step}]
      incr removed
    }
    set added 0
    set box [[$inst findITerm clk] getBBox]
    while {-$late > 20.0 && $added < 10} {
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      [$block findInst [get_full_name $driver]] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
      set late [expr {$late + 40.0}]
      incr added
    }
    set size ""
    if {$removed == 0 && $added == 0} {
      set size [tune_clock_driver $pin [expr {$target - $inside}] 0]
      set late [expr {[pin_arrival $pin] + $inside - $target}]
    }
    puts [format "clock: %s %.0f ps from the mean %.0f ps, %d delay buffers off, %d on, driven by %s, about %.0f ps after" \
      $name $before $target $removed $added $size $late]
  }
}
level_block_clocks clk 10.0

# The tree builder balances an isolated register with a chain of single-load buffers, which can clock it
# far later than the rest of its clock (run record clocks-1). Such a register takes its clock from the
# node of its chain nearest the clock's mean register arrival, and the buffers left without a load go.
proc trim_clock_chains {clock limit} {
  set target [mean_clock_arrival $clock slow]
  set trimmed 0
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {![regexp {DFF|SDF} [get_property $register ref_name]]} continue
    set pin [get_pins [get_full_name $register]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $target <= $limit} continue
    set net [get_nets -of_objects $pin]
    set best $net
    set best_gap [expr {$arrival - $target}]
    set chain {}
    while {[llength [get_pins -of_objects $net -filter "direction==input"]] == 1} {
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1 || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} break
      set buffer [get_cells -of_objects $driver]
      set input [get_pins -of_objects $buffer -filter "direction==input"]
      lappend chain $buffer
      set net [get_nets -of_objects $input]
      set gap [expr {abs([get_property $input arrival_max_rise] - $target)}]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
        set cut [llength $chain]
      }
    }
    if {$best eq [get_nets -of_objects $pin]} continue
    set old [get_nets -of_objects $pin]
    disconnect_pin [get_full_name $old] $pin
    connect_pin [get_full_name $best] $pin
    foreach buffer [lrange $chain 0 [expr {$cut - 1}]] {
      set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
      delete_instance $buffer
      delete_net $output
    }
    puts [format "clock: %s from %.0f ps to %s, %d buffers removed, %.0f ps from the mean %.0f ps" \
      [get_full_name $pin] $arrival [get_full_name $best] $cut $best_gap $target]
    incr trimmed
  }
  puts "clock: $trimmed registers of $clock trimmed"
}
trim_clock_chains clk 20.0

# slew, load and timing on the extracted wires; cells that the edits add stay out of the sensor's halo and
# clock zone, whose placement blockages hold for them too
clock_cells_placement LOCKED
repair_design

# flat timing reads the partitions' input paths up to 10 ps worse than their timing views
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 0
clock_cells_placement PLACED
