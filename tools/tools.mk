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
SYNTH_THREADS ?= 4
SYNTH         := SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --no-guess
SYNTH_SLICE   := $(SYNTH) tools/synth.tcl
SYNTH_CORE    := $(SYNTH) --allow GUESS-236 tools/synth.tcl

# -- Layout --------------------------------------------------------------------

# --no-guess fails a stage on any constraint that matches nothing, and on the
# end checks that the hook names for that stage.
PNR_THREADS ?= 4
PNR         := laypnr -threads $(PNR_THREADS) --no-guess -exit
PNR_HOOK    := tools/hooks/layout_hooks.tcl

# -- GDS and pictures ----------------------------------------------------------

# The router writes no picture, so OpenROAD draws it from the final DEF, and
# KLayout merges the kit's cell layouts into the routed DEF.
LAYOUT_MERGE := klayout -zz -r flow/gds.py
PICTURE      := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# -- Equivalence ---------------------------------------------------------------

# usage: $(EQUIV) TOP RTL_LIST NETLIST STAGES WORK_DIR
EQUIV_THREADS ?= 4
EQUIV         := EQUIV_THREADS=$(EQUIV_THREADS) tclsh tools/equiv.tcl

# -- Simulation ----------------------------------------------------------------

# SIM runs the own checks' testbenches in four states. The scripts call it
# from their own work folders, so its path is absolute.
SIM             := $(CURDIR)/tools/simulate.sh
BENCH_FOURSTATE := tools/bench_fourstate.sh

# -- Own checks ----------------------------------------------------------------

# The layout checks run in the router without --no-guess, because they read
# constraints only to time a finished layout.
CHECK_THREADS ?= 4
ROUTER        := laypnr -threads $(CHECK_THREADS) -exit
PYTHON        := $(or $(PYTHON_EXE),python3)

# -- Tools present -------------------------------------------------------------

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

.PHONY: tools
tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed (tools/README.rst)"; exit 1; }; \
	done
