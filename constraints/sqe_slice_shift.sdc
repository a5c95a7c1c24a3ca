set period 10000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift holds every clock gate open and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top logic, south edge: the slice takes at most 35% of the period
set top_in [get_ports {rst_n wake scan_in* req_valid req_data* req_ctx* prog_grant prog_stop rsp_ready}]
set top_out [get_ports {scan_out* req_ready prog_wait free_valid free_die* rsp_valid rsp_data*}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max [expr {0.65 * $period}] $top_out
set_output_delay {*}$outside -min 0 $top_out

# channel controllers, east edge: the top's 2 ns shift budget plus the crossing of the other slices
set channel_in [get_ports {dop_ready cpl_valid cpl_data*}]
set channel_out [get_ports {dop_valid dop_data* cpl_ready}]
set_input_delay {*}$outside -max 2265 $channel_in
set_input_delay {*}$outside -min 0 $channel_in
set_output_delay {*}$outside -max 2265 $channel_out
set_output_delay {*}$outside -min 0 $channel_out
