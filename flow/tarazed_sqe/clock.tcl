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
  global clock_buffers clock_balanced_macros clock_block_allowance
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1

  # The partitions' flops sit a whole partition tree below their clock pins, and the far slices' pins are
  # reached only deep in the top's tree, so the partitions come out up to 60 ps after the top's registers
  # (run record clocks-3). Repeaters that stand next to their driver come off a late partition's path; the
  # latest partition then sets the target, the top's registers are delayed to it by buffers on the branches
  # that leave the partitions' paths, and buffers before each other partition's clock pin (and each macro
  # in clock_balanced_macros) bring it to the target within half a buffer.
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set inside [view_clock_latency $master]
    if {$master ni $clock_balanced_macros && $inside <= 0.0} continue
    if {[clock_source [$inst findITerm clk]] ne "clk"} continue
    lappend blocks [list $inst $inside]
  }
  set registers [mean_clock_arrival clk slow]
  set target $registers
  foreach entry $blocks {
    lassign $entry inst inside
    if {$inside <= 0.0} continue
    set pin [get_pins [$inst getName]/clk]
    set removed [raise_clock_pin $inst $pin [expr {$registers - $inside}] 10.0 5.0]
    set arrival [expr {[pin_arrival $pin] + $inside}]
    puts [format "clock: %s %d repeaters off its path, at %.0f ps" [$inst getName] $removed $arrival]
    set target [expr {max($target, $arrival)}]
  }
  delay_side_branches clk [lmap entry $blocks {get_pins [[lindex $entry 0] getName]/clk}] $target
  set target [mean_clock_arrival clk slow]
  foreach entry $blocks {
    lassign $entry inst inside
    set pin [get_pins [$inst getName]/clk]
    set goal [expr {$target - $inside - $clock_block_allowance}]
    set added [delay_clock_pin $inst $pin $goal 30.0]
    set size [tune_clock_driver $pin $goal 1]
    set early [expr {$goal - [pin_arrival $pin]}]
    if {$early > 5.0} {
      delay_clock_pin $inst $pin [expr {[pin_arrival $pin] + 1000.0}] 0.0 1
      set size [tune_clock_driver $pin $goal 1]
      if {abs([pin_arrival $pin] - $goal) < $early} {
        incr added
      } else {
        drop_clock_delay $inst $pin
        estimate_parasitics -placement
        set size [tune_clock_driver $pin $goal 1]
      }
    }
    puts [format "clock: %s %d buffers at its pin, driven by %s, at %.0f ps against %.0f ps of clk" [$inst getName] \
      $added $size [expr {[pin_arrival $pin] + $inside}] $target]
  }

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
  set ::clock_tree_built 0
}

# Every load of a net on the way from the clock port to the given pins that is not itself on that way gets
# buffers of its own, placed at it, a round at a time while the clock's mean register arrival stays more than
# half a buffer short of target.
proc delay_side_branches {clock pins target} {
  global clock_buffers
  set block [ord::get_db_block]
  set path {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    while {1} {
      dict set path [get_full_name $net] 1
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} break
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
    }
  }
  set branches {}
  foreach name [dict keys $path] {
    foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      if {[lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $load]] >= 0} continue
      set output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"]
      if {[llength $output] == 1 && [dict exists $path [get_full_name [get_nets -quiet -of_objects $output]]]} continue
      lappend branches [get_full_name $load]
    }
  }
  set mean [mean_clock_arrival $clock slow]
  set step 30.0
  set rounds 0
  while {$target - $mean > $step / 2.0 && $rounds < 6} {
    set index 0
    foreach load $branches {
      set location [[$block findInst [get_full_name [get_cells -of_objects [get_pins $load]]]] getLocation]
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins $load] \
        -buffer_name ${clock}_branch_delay_${rounds}_$index -net_name ${clock}_branch_delay_${rounds}_$index
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction==output"]]
      [$block findInst [get_full_name $driver]] setLocation {*}$location
      incr index
    }
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $clock slow]
    set step [expr {max($mean - $before, 5.0)}]
    incr rounds
  }
  puts [format "clock: %d branches of %s delayed by %d buffers each, registers at %.0f ps against %.0f ps" \
    [llength $branches] $clock $rounds $mean $target]
}

# The tree builder reaches a partition's clock pin through repeaters, some of them placed next to the buffer
# that drives them. While a pin arrives later than goal + limit, the single-load buffer on its path that
# stands nearest its own driver (within reach, in um) goes, and its load takes the net above. Returns the
# number of buffers removed.
proc raise_clock_pin {inst pin goal limit reach} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set removed 0
  while {[pin_arrival $pin] - $goal > $limit && $removed < 4} {
    set best ""
    set best_distance $reach
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} break
      set buffer [get_cells -of_objects $driver]
      if {![regexp {^BUF} [get_property $buffer ref_name]]} break
      set upper [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==input"]]
      set source [get_pins -quiet -of_objects $upper -filter "direction==output"]
      if {[llength $source] != 1} break
      if {[llength [get_pins -of_objects $net -filter "direction==input"]] == 1} {
        set here [[$block findInst [get_full_name $buffer]] getLocation]
        set there [[$block findInst [get_full_name [get_cells -of_objects $source]]] getLocation]
        set distance [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) \
          / double([$block getDbUnitsPerMicron])}]
        if {$distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      set net $upper
    }
    if {$best eq ""} break
    set output [get_nets -of_objects [get_pins -of_objects $best -filter "direction==output"]]
    set input [get_nets -of_objects [get_pins -of_objects $best -filter "direction==input"]]
    set load [get_pins -of_objects $output -filter "direction==input"]
    disconnect_pin [get_full_name $output] $load
    connect_pin [get_full_name $input] $load
    set removed_name [get_full_name $best]
    delete_instance $best
    delete_net $output
    estimate_parasitics -placement
    incr removed
    puts [format "clock: %s without %s (%.1f um from its driver), %.0f ps against %.0f ps" $name $removed_name \
      $best_distance [pin_arrival $pin] $goal]
  }
  return $removed
}

# Adds buffers before a clock pin, placed at the pin, while it arrives earlier than goal by more than half a
# buffer's delay (step at first, then as measured on the last buffer), most at most. Returns the number added.
proc delay_clock_pin {inst pin goal step {most 20}} {
  global clock_buffers
  set block [ord::get_db_block]
  set name [$inst getName]
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set added 0
  while {$added < $most} {
    set early [expr {$goal - [pin_arrival $pin]}]
    if {$early <= $step / 2.0} break
    set before [pin_arrival $pin]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    [$block findInst [get_full_name $driver]] setLocation $x $y
    estimate_parasitics -placement
    set step [expr {max([pin_arrival $pin] - $before, 5.0)}]
    incr added
  }
  return $added
}

# The buffer that drives a clock pin alone takes the size that brings the pin nearest goal. Where estimate is
# 0 the wires keep the parasitics read for them, as on a routed layout.
proc tune_clock_driver {pin goal estimate} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
    return ""
  }
  set buffer [get_cells -of_objects $driver]
  if {![regexp {^BUFx\d+f?_ASAP7_75t_R$} [get_property $buffer ref_name]]} {
    return ""
  }
  set best [get_property $buffer ref_name]
  set best_error [expr {abs([pin_arrival $pin] - $goal)}]
  foreach size {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
    replace_cell $buffer [get_lib_cells */${size}_ASAP7_75t_R]
    if {$estimate} {
      estimate_parasitics -placement
    }
    set error [expr {abs([pin_arrival $pin] - $goal)}]
    if {$error < $best_error} {
      set best ${size}_ASAP7_75t_R
      set best_error $error
    }
  }
  replace_cell $buffer [get_lib_cells */$best]
  if {$estimate} {
    estimate_parasitics -placement
  }
  return $best
}

# the delay buffer that drives a block's clock pin goes, and the pin takes the net above it
proc drop_clock_delay {inst pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $driver] != 1 || ![string match [$inst getName]_clock_delay* [get_full_name $driver]]} {
    return 0
  }
  set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
  disconnect_pin [get_full_name $net] $pin
  connect_pin [get_full_name $upper] $pin
  delete_instance $driver
  delete_net $net
  return 1
}
