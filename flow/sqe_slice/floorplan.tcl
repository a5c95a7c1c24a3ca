# command RAM on the west edge from the south, its pins facing the logic to the east
set command_ram [find_macros u_cmd_ram*]
place_macro_facing $command_ram $core_left $core_bottom east

# context RAM above it where the height allows, else beside it at the north edge past a routing channel
set context_ram [find_macros u_ctx_ram*]
set stack_top [expr {$core_bottom + [macro_height $command_ram] + 2 * $macro_halo + [macro_height $context_ram]}]
if {$stack_top <= $core_top} {
  place_macro_facing $context_ram $core_left [expr {$core_top - [macro_height $context_ram]}] east
} else {
  set channel 8.0
  place_macro_facing $context_ram [expr {$core_left + [macro_width $command_ram] + $channel}] \
    [expr {$core_top - [macro_height $context_ram]}] east
}

# command bus, wake and completions on the south edge, channel side on the east edge
pins_on_edge bottom {clk rst_n scan_* wake req_* prog_* free_* rsp_*}
pins_on_edge right {dop_* cpl_*}
