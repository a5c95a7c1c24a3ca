foreach lef $env(HANDOFF_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $env(HANDOFF_DEF)
read_spef $env(HANDOFF_SPEF)

# the committed constraints after the tree: the helper measures the routed clock arrival and gives each
# port delay its reference register, so the written file no longer needs the helper
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)
set out $env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 4 $out.raw

# The session is at the slow corner, and the file must serve every corner. The driving cell loses the
# library that it was written with, and each lib cell in a derate becomes */cell.
set file [open $out.raw]
set lines {}
foreach line [split [string trimright [read $file] \n] \n] {
  regsub { -library \S+} $line {} line
  if {[regexp {^(set_timing_derate .*)\[get_lib_cells \{([^\]]*)\}\]$} $line -> head cells]} {
    set line "$head\[get_lib_cells {[lsort -unique [lmap cell $cells { regsub {^[^/]+/} $cell {*/} }]]}\]"
  }
  lappend lines $line
}
close $file
file delete $out.raw

set file [open $out w]
puts $file [join $lines \n]
close $file
puts "handoff sdc: $out, [llength [all_clocks]] clocks"
