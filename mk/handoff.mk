# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# ----------------------------------------------------------------------------

.PHONY: views gds

views: $(SLICE_HANDOFF) $(SLICE_NETLIST_VIEWS)
	@printf '%s\n' $^

gds: $(SLICE)/final.gds $(CORE)/final.gds
	@printf '%s\n' $^
