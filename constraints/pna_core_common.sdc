# ----------------------------------------------------------------------------
# pna_core_common.sdc : top constraints shared by both modes
# ----------------------------------------------------------------------------
#
# The mode file sets clk_period, pclk_period and scan_state before sourcing
# this file.

# -- clk -----------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# -- pclk ----------------------------------------------------------------------

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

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
set_load 0.020 [get_ports {irq status[*]}]

# -- Port budgets --------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival pclk]

# sample stream, from the adjacent converter interface
set_input_delay  {*}$core_side -max 3.4 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_side -min 0.0 [get_ports {smp_valid smp_data[*]}]

# status and interrupt, to the distant CPU subsystem
set_output_delay {*}$core_side -max 4.7 [get_ports {irq status[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {irq status[*]}]

# APB
set_input_delay  {*}$apb_side  -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_side  -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_side  -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side  -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports take a fifth of the clk period, which is 8 ns at the tester's
# 40 ns shift. Chain 16 holds the pclk flops.
set scan_budget [expr {0.2 * $clk_period}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_side -max $scan_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay  {*}$core_side -min 0.0          [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_side -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0.0          [get_ports $core_scan_out]
set_input_delay  {*}$apb_side  -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay  {*}$apb_side  -min 0.0          [get_ports {scan_in[16]}]
set_output_delay {*}$apb_side  -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_side  -min 0.0          [get_ports {scan_out[16]}]

# -- Asynchronous resets -------------------------------------------------------

# rst_n and presetn assert asynchronously and release through two-stage
# synchronizers, so their ports have no clock. The path from each port is
# bounded by one clk period, the shorter clock of each mode, and has no hold
# check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# -- clk and pclk crossings ----------------------------------------------------

# clk and pclk are asynchronous. Every crossing is a two-stage synchronizer or
# data that the APB handshake holds still while it is sampled, so each path
# is bounded by one period of its capturing clock.
set_max_delay $clk_period  -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Same reason, towards the APB side.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# Crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same reason, towards the APB side.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
