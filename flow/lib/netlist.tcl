source [file join [file dirname [info script]] setup.tcl]

# a copy of a stage's netlist without the scan outputs, for the equivalence check
read_libraries
read_db $stage_dir/$env(NETLIST_STAGE).odb
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [concat $tap_cell [filler_cells]] $env(NETLIST_OUT)
