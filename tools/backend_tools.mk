# Command line of the layout tool for scripts outside the flow's stages, such as reports that read a
# saved database. The back end's make rules give the paths.

# $(1) script, $(2) log name, $(3) extra environment
define run_layout_script
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    $(3) laypnr -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef
