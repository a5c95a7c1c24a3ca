# The top's outline follows from the partitions (level_outline), and it has its own grid (grid.tcl) and
# scan stitch (level_stitch). utilization here is only the share of the top's own region that its cells
# fill, about a quarter.
set utilization 0.25
set aspect 0.75
set growth 1.15
set core_margin 2.16

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# floorplan: the slice row with 10 um channels, the copy partition 12 um under it, and a 16 um strip on the
# east edge for the port buffers there (rows of at least 14 um get taps)
set slice_cell sqe_slice
set copy_cell sqe_copy
set partition_channel 10.0
set slice_copy_gap 12.0
set east_strip 16.0
set macro_halo 1.0
set tap_row_min_width 1.0

# staging bank 0 inside the copy partition: offset of its west and north edges from the copy's, as the
# copy partition's floorplan places it (flush with its core, 1.08 um in)
set bank0_offset {1.08 1.116}
set bank0_height 84.0

# binding RAM, in the south-west region with its pins toward the west ports
set bind_ram_cell fakeram7_256x32
set bind_ram_from_west 30.0

# thermal sensor
set sensor_instance u_tsense
set sensor_halo 4.0
set sensor_clock_zone 10.0
set sensor_keepoff_layers {M1 M2 M3 M4 M5}
set sensor_bank_distance 40.0
set sensor_supply_cuts 20
set sensor_drop_pct 1.0

# ports
set west_ports {clk axi_clk sens_clk rst_n scan_en scan_in* scan_out* cmd_* axil_*}
set east_slice_ports {dop* cpl*}
set east_copy_ports {cpi_* cpo_*}

# supply bumps: each rail on a 50 um grid, VSS offset from VDD by 25 um in x and in y, 16 um pads on M9;
# the array's origin puts the sensor midway between a VDD and a VSS bump (to be kept with the chip's bump map),
# and its rows at y = 14 um leave both rails a row within 14 um of the die's south and north edges
set bump_pitch 50.0
set bump_offset 25.0
set bump_first_vdd {17.58 14.0}
set bump_pad 16.0
set bump_midway_tolerance 5.0

# grid: each rail's M8 and M9 straps a ninth of the bump pitch apart (5.556 um), so that the VSS bumps, four
# and a half strap pitches from the VDD bumps, also sit on a strap of their rail; at 10 um the mesh carried
# most of the drop to the partitions' pins. Cut pitches keep the deck's via spacing on V6 (0.078 um) and V8
# (0.114 um).
set mesh_width 1.6
set mesh_pitch 5.556

# A stack from M5 to M8 takes the M8 strap's width for its M6 and M7 pads, and the deck allows M6 at most
# 0.64 um across. So the M8 straps are 0.56 um wide, one VDD and two VSS straps a mesh pitch (grid.tcl); at
# that width V6 and V7 both get seven rows, which keeps every V7 cut enclosed by M7 above and below. Stacks
# onto wider M5 pins (the sensor's) keep to five columns, within the deck's 0.48 um for M5 and 0.64 um for M7.
set mesh_strap_width 0.56
set stack_max_columns 5
set top_strap_pitch 10.8
set stack_cut_pitch 0.078
set mesh_cut_pitch 0.114

# placement
set place_density 0.55

# scan: chains of the top's own flops, by clock; the partitions' chains pass straight through
set scan_chains 0
set top_scan_chains {clk {24 6} axi_clk {30 1} sens_clk {31 1}}
set scan_chain_limit 1500

# partitions' utilization targets (percent of their own core); the tolerance is in points, since the
# tree and repair move the figure by a few
set slice_utilization 55
set copy_utilization 52
set utilization_tolerance 5

# macros whose clock pin is brought in step with the registers around them after the tree: the binding RAM;
# partitions join by the latency of their own tree that their views give (placeholder views give none)
set clock_balanced_macros {fakeram7_256x32}
# the blocks' pins read 4 to 9 ps later against the registers on the routed wires than on the tree stage's
# estimates (run record clocks-3), so the tree stage aims them this much early
set clock_block_allowance 7.0
set keep_clock_tree 1

# repair margins in ps, for the tree and routing; hold keeps 15 ps, since the extracted wires of the routed
# top read up to 4 ps worse than the estimates that routing repairs against
set setup_margin 10
set hold_margin 15
# no buffers against crosstalk over the partitions: no limit asks for them, and they overflowed the channels
set crosstalk_repair 0

# the clock port behind a pin, through buffers, inverters and (unless told not to) clock gates; empty for none
proc clock_source {pin {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $through_gates} {
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set pin [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# a first synchronizer stage samples another clock, a macro of another clock, or the reset port
proc first_stage {flop clock} {
  set pin [$flop findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "rst_n"}]
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set pin [$inst findITerm A]
        break
      }
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getSigType] eq "CLOCK" || [[$input getMTerm] getName] in {CLK clk}} {
          set source [clock_source $input]
          return [expr {$source ne "" && $source ne $clock}]
        }
      }
      return 0
    }
  }
  return 0
}

# chains of the top's own flops, kept within one clock; no chain ends on a first synchronizer stage
proc level_stitch {order} {
  global top_scan_chains scan_chain_limit
  set block [ord::get_db_block]
  set groups {}
  foreach inst [scan_flops] {
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $groups] {
    if {![dict exists $top_scan_chains $clock]} {
      error "scan: [llength [dict get $groups $clock]] flops on clock '$clock', which has no chains"
    }
  }
  dict for {clock chains} $top_scan_chains {
    lassign $chains first count
    set flops [expr {[dict exists $groups $clock] ? [scan_order [dict get $groups $clock] $order] : {}}]
    set length [expr {max(1, ([llength $flops] + $count - 1) / $count)}]
    if {$length > $scan_chain_limit} {
      puts "scan: $clock chains of $length flops exceed $scan_chain_limit"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set last [expr {[llength $members] - 1}]
      for {set index $last} {$index >= 0 && [first_stage [lindex $members $index] $clock]} {incr index -1} {}
      if {$index < 0 && [llength $members]} {
        error "scan: chain [expr {$first + $chain}] holds only first synchronizer stages"
      }
      if {$index >= 0 && $index != $last} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      }
      set port_index [expr {$first + $chain}]
      set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
      foreach inst $members {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set previous [$output getNet]
      }
      set port [$block findBTerm "scan_out\[$port_index\]"]
      set old [$port getNet]
      if {$old ne $previous && [llength $members]} {
        $port disconnect
        $port connect $previous
        remove_unloaded_ties $old
      }
    }
    puts "scan: $clock, [llength $flops] flops in $count chains from scan_in\[$first\], by $order"
  }
}

# die: the slice row with its channels and the east strip, 4:3, on the grid of the partitions' origins;
# it widens where the last bump column of a rail would otherwise hang over the east edge
proc level_outline {} {
  global slice_cell partition_channel east_strip core_margin aspect bump_first_vdd bump_offset bump_pitch bump_pad
  set master [[ord::get_db] findMaster $slice_cell]
  set slice_width [ord::dbu_to_microns [$master getWidth]]
  set width [expr {4 * $slice_width + 3 * $partition_channel + $east_strip + 2 * $core_margin}]
  set first [lindex $bump_first_vdd 0]
  foreach column [list $first [expr {$first + $bump_offset}]] {
    set last [expr {$column + $bump_pitch * floor(($width - $column) / $bump_pitch)}]
    set width [expr {max($width, $last + $bump_pad / 2.0)}]
  }
  set width [expr {ceil($width / 0.432) * 0.432}]
  set height [expr {ceil($width * $aspect / 0.27) * 0.27}]
  list $width $height
}

# M8 and M9 have no resistance in the platform, which stops the drop analysis
proc top_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
