set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $env(PLATFORM_DIR)
set design $env(DESIGN)
set level $env(LEVEL)
set stage_dir $env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir

# kit
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx4_ASAP7_75t_R
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5
set tap_row_min_width 0

proc read_kit {} {
  global platform env
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
  read_libraries
}

# slow corner SS, 0.63 V, 100 C for setup; fast corner FF, 0.77 V, 25 C for hold from the clock tree on;
# typical TT, 0.7 V, 0 C for views and power. The SRAM views are typical only and serve every corner.
set corner_process {slow SS typical TT fast FF}
proc read_libraries {{corners slow}} {
  global platform env corner_process
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set process [dict get $corner_process $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}$where [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
      }
    }
    foreach lib $env(MACRO_LIBS) {
      set fast [string map {_slow.lib _fast.lib _ss.lib _ff.lib} $lib]
      read_liberty {*}$where [expr {$corner eq "fast" && [file exists $fast] ? $fast : $lib}]
    }
  }
}

proc read_netlist {netlist} {
  global design
  read_kit
  read_verilog $netlist
  link_design $design
  read_constraints
}

proc read_stage {name {corners slow}} {
  global stage_dir
  read_libraries $corners
  read_db $stage_dir/$name.odb
  read_constraints
}

proc read_constraints {} {
  global env platform
  read_sdc $env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use $env(DONT_USE)
}

proc filler_cells {} {
  set fillers {}
  foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

proc save_stage {name} {
  global stage_dir tap_cell
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  write_verilog -remove_cells [concat $tap_cell [filler_cells]] $stage_dir/$name.v
}

# parasitics of the routed wires for the timer, which takes an extraction only through a SPEF file
proc extract_for_timing {name} {
  global platform stage_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  read_spef $stage_dir/$name.spef
}

# a level's own copy of a library script, where it has one
proc level_script {name} {
  global flow_dir level
  if {[file exists $flow_dir/$level/$name]} {
    return $flow_dir/$level/$name
  }
  return $flow_dir/lib/$name
}

# A level that keeps its clock tree as built locks the tree's cells while repairs run. Repair otherwise moves
# tree buffers to gain setup, which at the top put whole partitions up to 80 ps behind the top's registers.
set keep_clock_tree 0
proc clock_cells_placement {status} {
  global keep_clock_tree
  if {!$keep_clock_tree} return
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      $inst setPlacementStatus $status
      incr count
      break
    }
  }
  puts "clock: $count tree cells [string tolower $status]"
}

# options that only the router in use understands
set clock_tree_options {}
if {[info exists env(PNR_HOOKS)]} {
  source $env(PNR_HOOKS)
}

# level settings
source $flow_dir/$level/setup.tcl
