# ----------------------------------------------------------------------------
# view_checks.tcl : laypnr messages of the top's timing view sessions
# ----------------------------------------------------------------------------

source tools/hooks/top_checks.tcl

# write_timing_model leaves out every exception that has -through or -to
# (LPN-0006). At the top those are only the clk and pclk crossings, which
# the view script shows to start and end at no port, so the message passes.
check_run -allow {{LPN-0006:write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.}}
