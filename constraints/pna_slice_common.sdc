# ----------------------------------------------------------------------------
# pna_slice_common.sdc : slice constraints shared by both modes
# ----------------------------------------------------------------------------
#
# The mode file sets clock_period and scan_state before sourcing this file.

# -- clk -----------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -- On-chip variation ---------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -- Mode ----------------------------------------------------------------------

if {$scan_state ne "free"} {
  # Scan enable and test mode hold the mode's value (0 in func, 1 in shift).
  set_case_analysis $scan_state [get_ports {scan_en test_mode}]
}

# -- Port drive and load -------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -- Port budgets --------------------------------------------------------------

# Every slice port is a register on both sides. Outside the slice, the top's
# register (about 0.5 ns clock to output) and up to 1.3 mm of buffered wire
# from the spine (about 2 ns) need about 2.5 ns, which a 4.0 ns budget covers
# with margin. The slice keeps 8.51 - 0.25 - 4.0 = 4.26 ns for its own wire
# and register, and 3.16 ns in the 135 MHz grade, whose outside path is the
# same. Outputs are budgeted alike, and shift keeps the same figures.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set port_budget  4.0

# bin and nxt beats
set_input_delay  {*}$outside -max $port_budget [get_ports {bin_frame bin_valid bin_tone[*] bin_data[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {bin_frame bin_valid bin_tone[*] bin_data[*]}]
set_input_delay  {*}$outside -max $port_budget [get_ports {nxt_valid nxt_data[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {nxt_valid nxt_data[*]}]

# control and the synchronized reset, which is timed by recovery and removal
set_input_delay  {*}$outside -max $port_budget [get_ports {rst_n ctl_run ctl_clear}]
set_input_delay  {*}$outside -min 0.0          [get_ports {rst_n ctl_run ctl_clear}]

# accumulator readout
set_input_delay  {*}$outside -max $port_budget [get_ports {acc_req acc_addr[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {acc_req acc_addr[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {acc_valid acc_data[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {acc_valid acc_data[*]}]

# events
set_output_delay {*}$outside -max $port_budget [get_ports {evt_frame evt_overflow}]
set_output_delay {*}$outside -min 0.0          [get_ports {evt_frame evt_overflow}]

# scan and test
set_input_delay  {*}$outside -max $port_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]
