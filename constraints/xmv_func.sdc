# Hulun-XMV functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan shift is off, and with it the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# west edge, fabric read data and fetch requests
set_input_delay {*}$clk_outside -max 550 [get_ports fab_rd_*]
set_input_delay {*}$clk_outside -min 0 [get_ports fab_rd_*]
set_input_delay {*}$clk_outside -max 500 [get_ports -filter "direction == input" fab_req_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" fab_req_*]
set_output_delay {*}$clk_outside -max 500 [get_ports -filter "direction == output" fab_req_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" fab_req_*]

# east edge, store beats
set_input_delay {*}$clk_outside -max 550 [get_ports -filter "direction == input" st_*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" st_*]
set_output_delay {*}$clk_outside -max 550 [get_ports -filter "direction == output" st_*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" st_*]

# north edge, operations, completions and table walks
set north {op_* cpl_* walk_req_* walk_rsp_*}
set_input_delay {*}$clk_outside -max 450 [get_ports -filter "direction == input" $north]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" $north]
set_output_delay {*}$clk_outside -max 450 [get_ports -filter "direction == output" $north]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" $north]

# south edge, AHB-Lite on hclk, hresetn included as a synchronous reset
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$hclk_outside -max 1600 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1600 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# south edge, scan: chains 0 to 15 are clk's, chain 16 is hclk's
set scan_clk_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max 450 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 450 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$hclk_outside -max 450 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max 450 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[16]}]

# rst_n is asynchronous and reaches only the first flop of the two-flop reset synchronizer.
# Its path is bounded to one clk period without clock latency and has no hold check. The input delay
# only gives the path a clock, so that it counts as timed; the bound replaces its setup check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing passes a synchronizer or the four-phase
# register handshake, whose data is held while the request is high, so the crossing paths
# are bounded to one clk period without clock latency and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
