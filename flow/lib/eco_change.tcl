source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/report.tcl
source $flow_dir/lib/rework.tcl

# A functional change on the routed layout of a frozen release. The edits (scripts/eco_cones.py) bring the
# new fan-in cones of the changed registers and take out the logic that then drives nothing. Only the new
# cells are placed, every cell of the release stays locked where it is, and only the touched nets are
# routed again.
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $env(ECO_START)
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set eco_cells {}

# names in the layout escape their brackets
proc eco_find {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name"
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  lappend ::eco_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_pin {inst pin net} {
  [[eco_find Inst $inst] findITerm $pin] connect [eco_find Net $net]
}

proc eco_d {inst pin net} {
  set term [[eco_find Inst $inst] findITerm $pin]
  $term disconnect
  $term connect [eco_find Net $net]
}

proc eco_remove {inst} {
  odb::dbInst_destroy [eco_find Inst $inst]
}

# new cells start at the mean of the placed pins on their nets, cells fed only by new cells a round later
proc place_new_cells {} {
  global eco_cells
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $eco_cells {
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst || ![$owner isPlaced]} continue
          lassign [$owner getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} continue
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $eco_cells {
    if {![$inst isPlaced]} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }
}

# the release's cells keep their places while the new ones are legalized
proc lock_release {} {
  global eco_cells release_status
  set release_status {}
  foreach inst [$::block getInsts] {
    if {$inst in $eco_cells} continue
    dict set release_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_release {} {
  global release_status
  dict for {name status} $release_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

proc apply_edits {edits} {
  global eco_cells
  source $edits
  set empty 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr empty
    }
  }
  puts "eco: [llength $eco_cells] cells added, $empty nets without pins removed"
  place_new_cells
  lock_release
}

set edits $env(ECO_EDITS)
rework {apply_edits $edits} $report_dir/5_1_eco_edits_drc.rpt
unlock_release

# The new cones come from synthesis unsized for their wires. Repair sizes and buffers them on the extracted
# routes, with every cell and net of the release under dont-touch, and the new buffers join the locked layout.
extract_for_timing 5_1_eco_edits
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_eco_edits_setup.rpt
proc release_dont_touch {flag} {
  global eco_cells
  foreach inst [$::block getInsts] {
    if {$inst ni $eco_cells} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    set new 0
    foreach term [$net getITerms] {
      if {[$term getInst] in $eco_cells} {
        set new 1
        break
      }
    }
    $net setDoNotTouch [expr {$flag && !$new}]
  }
}
release_dont_touch 1
set eco_count [llength $eco_cells]
proc repair_new {} {
  global eco_cells eco_count
  set masters {}
  foreach inst $eco_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design
  repair_timing -setup -setup_margin 40
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin 0
  foreach inst [$::block getInsts] {
    if {![dict exists $::release_status [$inst getName]] && $inst ni $eco_cells} {
      lappend eco_cells $inst
    }
  }
  puts "eco: repair added [expr {[llength $eco_cells] - $eco_count}] cells"

  # a resized cell keeps its place, so the wires to its new pins are drawn again
  set resized 0
  dict for {name master} $masters {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
    incr resized
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: repair resized $resized cells"
  lock_release
}
rework repair_new $report_dir/5_1_eco_drc.rpt
unlock_release
release_dont_touch 0
save_stage 5_1_eco
extract_for_timing 5_1_eco
report_stage 5_1_eco
