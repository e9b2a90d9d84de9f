# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode high selects scan_clk at each clock mux, and scan_en high the scan input of each scan flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan_clk
# the tester drives and strobes every pin against scan_clk, the functional ones too
set tester [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] rx_data[*] rx_valid rx_slot fh_data[*] fh_valid core_rst_n cvt_rst_n fh_rst_n}]
set outputs [get_ports {scan_out[*] res_data[*] res_valid res_slot res_update[*] fh_ready}]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 $outputs
set_output_delay {*}$tester -min 0 $outputs
