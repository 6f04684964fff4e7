# ----------------------------------------------------------------------------
# shift.sdc : clock slew limit that a weak driver misses
# ----------------------------------------------------------------------------
create_clock -name clk -period 5.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk]
set_max_transition 0.01 -clock_path [all_clocks]
set_input_delay 0.1 -clock clk [get_ports {d rst_n}]
set_output_delay 0.1 -clock clk [get_ports q]
