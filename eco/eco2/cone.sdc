# timing of ECO 2's cone module for its synthesis: one core_clk period, with
# the arrivals of its inputs and the required times of its outputs as the
# release 1.4 layout times them at SS, less the clock's insertion delay
create_clock -name core_clk -period 740.7
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
# register outputs
set_input_delay 100 -clock core_clk [all_inputs]
# next states: the released one of out_select, those of reach bit by bit (the adder's upper
# bits come last), and the scheduler's cancel_mode with its tap
set_input_delay 300 -clock core_clk [get_ports {out_select_d*}]
foreach {bit arrival} {0 390 1 420 2 380 3 420 4 430 5 460 6 510 7 540 8 570 9 580 10 550} {
    set_input_delay $arrival -clock core_clk [get_ports "reach_sum\[$bit\]"]
}
set_input_delay 570 -clock core_clk [get_ports cancel_mode_d]
# the lane's difference bits, and its saturation selects
set_input_delay 500 -clock core_clk [get_ports {low_diff* high_diff*}]
set_input_delay 590 -clock core_clk [get_ports {low0_terms* high0_terms*}]
set_output_delay 60 -clock core_clk [all_outputs]
