# clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name cvt_clk -period 4069 [get_ports cvt_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]

set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 122.1 [get_clocks cvt_clk]
set_clock_uncertainty -setup 76.8 [get_clocks fh_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cvt_clk fh_clk}]

# functional mode
# scan_mode low selects the functional clock at each clock mux, and scan_en low the data input of each scan flop
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

source /opt/signoff/sdc.tcl

# core_clk
# the scan ports carry nothing in this mode, but each chain keeps to one clock (0 to 13 core_clk, 14 cvt_clk,
# 15 fh_clk), so they are timed against that clock with the 40% of the period that the tester has in shift
set core_outside [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 296.3 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 296.3 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# cvt_clk
set cvt_outside [at_mean_arrival cvt_clk]
set cvt_in [get_ports {rx_data[*] rx_valid rx_slot}]
set cvt_out [get_ports {res_data[*] res_valid res_slot res_update[*]}]
set_input_delay {*}$cvt_outside -max 1800 $cvt_in
set_input_delay {*}$cvt_outside -min 0 $cvt_in
set_output_delay {*}$cvt_outside -max 1800 $cvt_out
set_output_delay {*}$cvt_outside -min 0 $cvt_out
set_input_delay {*}$cvt_outside -max 1627.6 [get_ports {scan_in[14]}]
set_input_delay {*}$cvt_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$cvt_outside -max 1627.6 [get_ports {scan_out[14]}]
set_output_delay {*}$cvt_outside -min 0 [get_ports {scan_out[14]}]

# fh_clk
set fh_outside [at_mean_arrival fh_clk]
set fh_in [get_ports {fh_data[*] fh_valid}]
set_input_delay {*}$fh_outside -max 1000 $fh_in
set_input_delay {*}$fh_outside -min 0 $fh_in
set_output_delay {*}$fh_outside -max 1000 [get_ports fh_ready]
set_output_delay {*}$fh_outside -min 0 [get_ports fh_ready]
set_input_delay {*}$fh_outside -max 1024 [get_ports {scan_in[15]}]
set_input_delay {*}$fh_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fh_outside -max 1024 [get_ports {scan_out[15]}]
set_output_delay {*}$fh_outside -min 0 [get_ports {scan_out[15]}]

# reset ports
# each reset port is asynchronous and reaches only the first stage of its reset synchronizer, so it is bounded by
# one period of its domain, which settles the release well before the edge from which the domain counts; the
# zero input delay only gives the port an arrival, without which the timer leaves the path unconstrained
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cvt_outside 0 [get_ports cvt_rst_n]
set_input_delay {*}$fh_outside 0 [get_ports fh_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4069 -ignore_clock_latency -from [get_ports cvt_rst_n]
set_max_delay 2560 -ignore_clock_latency -from [get_ports fh_rst_n]
# a synchronizer first stage has no hold relation to the reset port
set_false_path -hold -from [get_ports {core_rst_n cvt_rst_n fh_rst_n}]

# crossing FIFOs
set core_first [get_pins {u_rx_fifo*.u_rd_sync.stage*/D u_res_fifo*.u_wr_sync.stage*/D u_fh_fifo.u_rd_sync.stage*/D}]
set cvt_first [get_pins {u_rx_fifo*.u_wr_sync.stage*/D u_res_fifo*.u_rd_sync.stage*/D}]
set fh_first [get_pins {u_fh_fifo.u_wr_sync.stage*/D}]

# gray pointers and handshake levels into the core are bounded by the core period, so that the bits of one
# pointer arrive within one step of each other
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks {cvt_clk fh_clk}] -to $core_first
# the core clock has no phase relation to the converter and fronthaul clocks
set_false_path -hold -from [get_clocks {cvt_clk fh_clk}] -to $core_first

# pointers out of the core can step in every core cycle, so the core period bounds them too, well inside
# the converter and fronthaul periods
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to $cvt_first
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to $fh_first
# the core clock has no phase relation to the converter and fronthaul clocks
set_false_path -hold -from [get_clocks core_clk] -to $cvt_first
set_false_path -hold -from [get_clocks core_clk] -to $fh_first
