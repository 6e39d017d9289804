# Own netlist simulations: make xcheck|occ-sim|occ-sdf NETLIST=path/to/netlist.v
# occ-sdf also takes PARASITICS, the folder of that netlist's sign-off extraction at the slow and the fast corner.

NETLIST ?= build/hunza_div/1_synth.v
NETLIST_NAME = $(basename $(notdir $(NETLIST)))
PARASITICS ?= build/hunza_div/7_eco_parasitics

.PHONY: xcheck occ-sim occ-sdf

xcheck:
	tests/xcheck/run.sh $(NETLIST) build/tests/xcheck/$(NETLIST_NAME)

occ-sim:
	tests/occ/run.sh $(NETLIST) build/tests/occ/$(NETLIST_NAME)

occ-sdf:
	tests/occ/sdf.sh $(NETLIST) $(PARASITICS) build/tests/occ_sdf/$(NETLIST_NAME)
