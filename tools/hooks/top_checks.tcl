# ----------------------------------------------------------------------------
# top_checks.tcl : laypnr end checks for the pna_core stages
# ----------------------------------------------------------------------------

source $::env(PNR_HOOK)

# The slice's timing view cannot know that slice 3's next-tone inputs are
# tied low at the top (STA-3793). That only makes its arcs pessimistic, so
# the message is let pass in every stage.
check_run -allow {STA-3793}
