# Options and command lines of the layout tool for the back end. The back end's make rules give the
# paths.

# Clock tree options of the layout tool beyond OpenROAD's: a bound on skew, and pin latencies built
# into the tree as skew (the SRAM clock lead).
CTS_TOOL_ARGS := -max_skew 0.15 -latency_as_skew -max_slew 0.15

# $(1) script, $(2) log name, $(3) extra environment
define run_layout_script
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    $(3) laypnr -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef
