# ports matching the patterns onto one edge, or onto a stretch of it in microns
proc pins_on_edge {edge patterns {from ""} {to ""}} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$from eq ""} {
    set region $edge:*
  } else {
    set region $edge:[format %.3f $from]-[format %.3f $to]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
