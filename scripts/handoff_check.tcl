set sdc $env(HANDOFF_SDC)
set label "[file tail $sdc] $env(HANDOFF_CORNER)"

proc fail {text} {
  global label
  puts "FAIL  $label: $text"
  exit 1
}

foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}

# link and parasitics first, so that a name the SDC misses is the only warning that can follow
sta::redirect_string_begin
set status [catch {
  read_verilog $env(HANDOFF_NETLIST)
  link_design $env(HANDOFF_TOP)
  read_spef $env(HANDOFF_SPEF)
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  fail "views: $message"
}
set missing [regexp -all -line {not found|[Uu]nresolved|[Uu]nknown} $text]
if {$missing} {
  fail "$missing names of the netlist or parasitics not found"
}

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -line {^.*(not found|[Ww]arning).*$} $text]

# one command a line once continuations are joined
set file [open $sdc]
regsub -all {\\\n\s*} [read $file] { } body
close $file
set commands [lsearch -all -inline -regexp [split $body \n] {^\s*[a-z_]}]
set count [llength [lsearch -all -inline -not -regexp $commands {^\s*current_design\M}]]
set clocks [llength [all_clocks]]
set referenced [regexp -all -- {-reference_pin} $body]

if {$warnings || !$clocks || !$count} {
  fail "$warnings warnings, $count constraints, $clocks clocks"
}
puts "PASS  $label: $count constraints ($referenced port delays on a reference register), $clocks clocks, every name found; worst slack setup [format %.1f [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]] ps, hold [format %.1f [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]] ps"
