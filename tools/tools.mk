# ----------------------------------------------------------------------------
# tools.mk : tool commands, options and thread counts
# ----------------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# -- Synthesis -----------------------------------------------------------------

# --no-guess stops synthesis on an SDC object that matches nothing. The top
# lets the slice's pin times be guessed until the slice's layout writes its
# timing view.
SYNTH_THREADS := 6
SYNTH         := SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --no-guess
SYNTH_SLICE   := $(SYNTH) tools/synth.tcl
SYNTH_CORE    := $(SYNTH) --allow GUESS-236 tools/synth.tcl

# -- Layout --------------------------------------------------------------------

# --no-guess fails a stage on any constraint that matches nothing, and on the
# end checks that the hook names for that stage.
PNR_THREADS := 6
PNR         := laypnr -threads $(PNR_THREADS) --no-guess -exit
PNR_HOOK    := tools/hooks/placement_checks.tcl

# -- Equivalence ---------------------------------------------------------------

# usage: $(EQUIV) TOP RTL_LIST NETLIST STAGES WORK_DIR
EQUIV_THREADS := 6
EQUIV         := EQUIV_THREADS=$(EQUIV_THREADS) tclsh tools/equiv.tcl

# -- Simulation ----------------------------------------------------------------

SIM := poppy
