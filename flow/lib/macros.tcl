# macros whose instance name matches the pattern, in name order
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# the side of the unturned master that holds its signal pins
proc pin_side {master} {
  set sum 0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}
}

# an orientation that turns the pins to the given side, without rotation so that the M4 supply pins cross the M5 straps
proc orientation_facing {inst side} {
  set own [pin_side [$inst getMaster]]
  if {$own eq $side} {
    return R0
  }
  return MY
}

# place_macro puts the pins on tracks, which can move the macro by a track pitch: step it back into the core
proc place_macro_facing {inst x y side} {
  set core [[ord::get_db_block] getCoreArea]
  set step 0.048
  for {set try 0} {$try < 10} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orientation_facing $inst $side]
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    } elseif {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } else {
      break
    }
  }
}

# a box in um for wires alone: rows, taps and endcaps wholly inside it go, and placement keeps out of the
# rest of it
proc keep_clear {left bottom right top} {
  set block [ord::get_db_block]
  set box [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  lassign $box x1 y1 x2 y2
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] >= $x1 && [$area xMax] <= $x2 && [$area yMin] >= $y1 && [$area yMax] <= $y2} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
