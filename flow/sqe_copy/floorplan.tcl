# staging banks in a row along the north edge from the west, in mirrored pairs facing a shared channel;
# the channel and an apron under its south end take no cells, because every pin of both banks leaves
# the channel there
set x $core_left
foreach bank [find_macros u_bank*] {
  set y [expr {$core_top - [macro_height $bank]}]
  if {[incr index] % 2} {
    place_macro_facing $bank $x $y east
    set x [expr {$x + [macro_width $bank] + $bank_channel}]
    lappend routing_channels [list [expr {$x - $bank_channel}] [expr {$y - $bank_apron}] $x $core_top]
  } else {
    place_macro_facing $bank $x $y west
    set x [expr {$x + [macro_width $bank] + $bank_gap}]
  }
}
set banks_right [expr {$x - $bank_gap}]
set banks_bottom $y

# list RAM on the east edge beside the last pair, facing the walker and the operation pins to its west;
# the strip under the banks carries the bank wires and the west pins and stays clear of it
set list_ram [find_macros u_list_ram*]
set list_bottom [expr {($banks_bottom + $core_top - [macro_height $list_ram]) / 2}]
place_macro_facing $list_ram [expr {$core_right - [macro_width $list_ram]}] $list_bottom west

# command and completion interfaces on the west edge under the banks and on the north edge past them,
# copy data on the east edge
pins_on_edge left {clk rst_n scan_* wake req_* list_free* rsp_* crc_err dec_err} 0 [expr {$banks_bottom - $macro_halo}]
pins_on_edge top {op_* opc_*} [expr {$banks_right + $macro_halo}] [expr {$core_right + $core_margin}]
pins_on_edge right {cpi_* cpo_*}
