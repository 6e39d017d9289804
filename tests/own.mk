# Own netlist simulations: make xcheck|occ-sim|occ-sdf NETLIST=path/to/netlist.v
# occ-sdf also takes PARASITICS, the folder of that netlist's sign-off extraction at the slow and the fast corner.

NETLIST ?= build/hunza_div/1_synth.v
# Results go under the build folder's name and the netlist's, so that two releases' checks keep apart
NETLIST_NAME = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))
PARASITICS ?= build/hunza_div/7_eco_parasitics

.PHONY: xcheck occ-sim occ-sdf

xcheck:
	tests/xcheck/run.sh $(NETLIST) build/tests/xcheck/$(NETLIST_NAME)

occ-sim:
	tests/occ/run.sh $(NETLIST) build/tests/occ/$(NETLIST_NAME)

occ-sdf:
	tests/occ/sdf.sh $(NETLIST) $(PARASITICS) build/tests/occ_sdf/$(NETLIST_NAME)
