# ----------------------------------------------------------------------------
# shift.sdc : 0.6 ns clock for the flat timing check
# ----------------------------------------------------------------------------
create_clock -name clk -period 0.6 [get_ports clk]
set_input_delay 0.1 -clock clk [get_ports {d rst_n}]
set_output_delay 0.1 -clock clk [get_ports q]
