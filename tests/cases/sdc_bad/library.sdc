# ----------------------------------------------------------------------------
# library.sdc : written file naming the slow library in driving cells
# ----------------------------------------------------------------------------

create_clock -name clk -period 2.0 [get_ports clk]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin X [get_ports {d rst_n}]
set_load 0.010 [get_ports q]
set_input_delay  -clock clk -max 0.5 [get_ports {d rst_n}]
set_input_delay  -clock clk -min 0.0 [get_ports {d rst_n}]
set_output_delay -clock clk -max 0.5 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
