# ----------------------------------------------------------------------------
# func.sdc : constraints of the one-path slice
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay  -clock clk -max 4.0 [get_ports {rst_n bin_valid}]
set_input_delay  -clock clk -min 0.0 [get_ports {rst_n bin_valid}]
set_output_delay -clock clk -max 4.0 [get_ports acc_valid]
set_output_delay -clock clk -min 0.0 [get_ports acc_valid]
