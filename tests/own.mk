# Own netlist simulations: make xcheck|occ-sim NETLIST=path/to/netlist.v

NETLIST ?= build/hunza_div/1_synth.v
NETLIST_NAME = $(basename $(notdir $(NETLIST)))

.PHONY: xcheck occ-sim

xcheck:
	tests/xcheck/run.sh $(NETLIST) build/tests/xcheck/$(NETLIST_NAME)

occ-sim:
	tests/occ/run.sh $(NETLIST) build/tests/occ/$(NETLIST_NAME)
