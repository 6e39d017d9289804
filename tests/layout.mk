# Own layout and scan checks: make scan-flush|clock-tree|utilization|spares
# scan-flush takes SCAN_NETLIST and SCAN_CHAINS; clock-tree, utilization and spares take DB, and clock-tree SPEF.

SCAN_NETLIST ?= build/hunza_div/7_eco.v
SCAN_CHAINS ?= build/hunza_div/scan_chains.txt
DB ?= build/hunza_div/7_eco.odb
SPEF ?=
DB_NAME = $(notdir $(patsubst %/,%,$(dir $(DB))))_$(basename $(notdir $(DB)))

.PHONY: scan-flush clock-tree utilization spares

scan-flush:
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) build/tests/scan/$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))_$(basename $(notdir $(SCAN_NETLIST)))

clock-tree:
	DB=$(DB) SPEF=$(SPEF) tests/layout/run.sh tests/layout/clock_tree.tcl "CLOCK TREE" build/tests/layout/clock_tree_$(DB_NAME).log

utilization:
	DB=$(DB) tests/layout/run.sh tests/layout/utilization.tcl UTILIZATION build/tests/layout/utilization_$(DB_NAME).log

spares:
	DB=$(DB) tests/layout/run.sh tests/layout/spares.tcl SPARES build/tests/layout/spares_$(DB_NAME).log
