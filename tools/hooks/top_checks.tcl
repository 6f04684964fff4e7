# ----------------------------------------------------------------------------
# top_checks.tcl : laypnr end checks for the pna_core stages
# ----------------------------------------------------------------------------

source $::env(PNR_HOOK)

# The slice's timing view cannot know that slice 3's next-tone inputs are
# tied low at the top (STA-3793). That only makes its arcs pessimistic, so
# the message is let pass in every stage.
check_run -allow {STA-3793}

# The slice declares test_mode for its scan ports and uses it nowhere, so
# its abstract gives the pin no gate area (ANT-9312). A pin that reaches no
# gate gathers no antenna charge.
check_run -allow {{ANT-9312:no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF (pna_slice/test_mode)}}
