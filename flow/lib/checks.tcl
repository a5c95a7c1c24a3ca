source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/macros.tcl

# the placed design with its constraints read afresh, so that a name that matches nothing is reported here
read_stage 3_place
set failed {}

# endpoints and ports without a constraint
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failed "unconstrained endpoints"
}
with_output_to_variable unconstrained {
  report_checks -unconstrained -path_group unconstrained -group_path_count 100000 -format end
}
if {[regexp {\(output\)|\(input\)|/[A-Za-z0-9_]+ \(} $unconstrained]} {
  puts $unconstrained
  lappend failed "ports without a delay"
}

# macros inside the core, on the grid, clear of each other and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [find_macros *]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failed "[$inst getName] outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failed "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failed "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failed "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $report_dir/checks_placement.rpt} message]} {
  puts $message
  lappend failed "placement"
}

# supplies: every shape joined and every supply pin of a cell or macro on its net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/checks_$net.rpt} message]} {
    puts $message
    lappend failed "$net grid"
  }
}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend failed "[$inst getName]/[[$pin getMTerm] getName] unconnected"
    }
  }
}

if {[llength $failed]} {
  puts "checks failed: [join [lsort -unique $failed] {, }]"
  exit 1
}
puts "checks passed"
