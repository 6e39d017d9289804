# Hunza-DIV implementation flow: one target a stage, each saving its database under build/DESIGN/

DESIGN ?= hunza_div
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(wildcard rtl/*.sv)
SDC ?= flow/$(DESIGN)/flow.sdc
export DESIGN THREADS BUILD_DIR RTL_FILES SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SETUP := flow/common.tcl flow/$(DESIGN)/setup.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_splash -exit

.PHONY: all synth floorplan scan pdn place repair detail check ci clean

all: detail

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_1_place_gp.odb
repair: $(BUILD_DIR)/3_2_place_repair.odb
detail: $(BUILD_DIR)/3_3_place_dp.odb

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/$(DESIGN)/setup.tcl
	mkdir -p $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl $(SDC) \
		flow/$(DESIGN)/pins.tcl $(SETUP) $(CONSTRAINTS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/2_1_floorplan.log

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl $(SETUP)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/2_2_scan.log

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl flow/$(DESIGN)/pdn.tcl $(SETUP)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/2_3_pdn.log

$(BUILD_DIR)/3_1_place_gp.odb: $(BUILD_DIR)/2_3_pdn.odb flow/place.tcl $(SETUP)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/3_1_place_gp.log

$(BUILD_DIR)/3_2_place_repair.odb: $(BUILD_DIR)/3_1_place_gp.odb flow/repair.tcl $(SETUP)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD_DIR)/3_2_place_repair.log

$(BUILD_DIR)/3_3_place_dp.odb: $(BUILD_DIR)/3_2_place_repair.odb flow/detail.tcl $(SETUP)
	$(OPENROAD) flow/detail.tcl 2>&1 | tee $(BUILD_DIR)/3_3_place_dp.log

# Floorplan targets on the global placement, as in CI
check: $(BUILD_DIR)/3_1_place_gp.odb flow/check_floorplan.tcl
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

ci: check

clean:
	rm -rf $(BUILD_DIR)
