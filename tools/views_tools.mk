# Command line of the stand-alone timer that reads the hand-off constraints in a fresh session, as
# a chip team would.
VIEW_TIMER_THREADS := 4
VIEW_TIMER := sta -no_init -no_splash -threads $(VIEW_TIMER_THREADS) -exit

# $(1) script, $(2) log name, $(3) extra environment
define run_timer_script
	mkdir -p $(FLOW_LOGS)
	env FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_NETLIST=$(SYNTH_NETLIST) \
	    $(3) $(VIEW_TIMER) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef
