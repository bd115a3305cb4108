# Options and command lines of the layout tool for the back end. The back end's make rules give the
# paths.

# Clock tree options of the layout tool beyond OpenROAD's: a bound on skew, pin latencies built into
# the tree as skew (an SRAM clock lead, where the tree script asks for one), and the slew aim at the
# register clock pins, which the tool takes at the slow corner. The sign-off's bound is 150 ps at the
# typical corner; the release 2.0 tree read 95 ps there for an aim of 150 ps at slow (0.63 of it), so
# an aim of 190 ps at slow comes to about 120 ps at typical, a fifth under the bound, which leaves room
# for the difference between the tree's estimate and extraction and for the later repairs.
CTS_TOOL_ARGS := -max_skew 0.15 -latency_as_skew -max_slew 0.19

# $(1) script, $(2) log name, $(3) extra environment
define run_layout_script
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    $(3) laypnr -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef
