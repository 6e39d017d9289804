# Hunza-DIV implementation flow: one target a stage, each saving its database under build/DESIGN/
#
# A stage runs again when the content of its inputs changes, not their dates, so that a build
# folder kept from an earlier checkout stays valid. Each stage has a stamp in build/DESIGN/stamps/
# that lists the hash of every input, and the stamp is rewritten only when one of them changes.

DESIGN ?= hunza_div
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC ?= flow/$(DESIGN)/flow.sdc
export DESIGN THREADS BUILD_DIR RTL_FILES SDC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SETUP := flow/common.tcl flow/$(DESIGN)/setup.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc)) $(SDC)
OPENROAD := openroad -no_splash -exit
STAMPS := $(BUILD_DIR)/stamps
B := $(BUILD_DIR)

# Hash of every input but the FORCE marker, kept only if it differs from the stamp's
define update_stamp
@mkdir -p $(@D)
@sha1sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan scan pdn place place_spares repair detail cts cts_repair grt route final gds images \
	eco views signoff check check-floorplan ci clean FORCE

all: gds images

synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
scan: $(B)/2_2_scan.odb
pdn: $(B)/2_3_pdn.odb
place: $(B)/3_1_place_gp.odb
place_spares: $(B)/3_1_place_spares.odb
repair: $(B)/3_2_place_repair.odb
detail: $(B)/3_3_place_dp.odb
cts: $(B)/4_1_cts.odb
cts_repair: $(B)/4_2_cts_repair.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
final: $(B)/6_final.odb
eco: $(B)/7_eco.odb
gds: $(B)/7_eco.gds
images: $(B)/3_3_place_dp.png $(B)/7_eco.png

# Synthesis
$(STAMPS)/1_synth: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/abc_area.script flow/abc_light.script flow/$(DESIGN)/setup.tcl FORCE
	$(update_stamp)

$(B)/1_synth.v: $(STAMPS)/1_synth
	yosys -q -l $(B)/1_synth.log -c flow/synth.tcl

# Floorplan, scan flops and power grid
$(STAMPS)/2_1_floorplan: $(B)/1_synth.v flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/fences.tcl \
		flow/$(DESIGN)/pins.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/2_1_floorplan.log

$(STAMPS)/2_2_scan: $(B)/2_1_floorplan.odb flow/scan.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/2_2_scan.odb: $(STAMPS)/2_2_scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/2_2_scan.log

$(STAMPS)/2_3_pdn: $(B)/2_2_scan.odb flow/pdn.tcl flow/$(DESIGN)/pdn.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/2_3_pdn.odb: $(STAMPS)/2_3_pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/2_3_pdn.log

# Placement: global with the scan chains stitched, spare cells, repair, detailed
$(STAMPS)/3_1_place_gp: $(B)/2_3_pdn.odb flow/place.tcl flow/stitch.tcl flow/$(DESIGN)/fences.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/3_1_place_gp.log

$(STAMPS)/3_1_place_spares: $(B)/3_1_place_gp.odb flow/spares.tcl flow/$(DESIGN)/fences.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/3_1_place_spares.odb: $(STAMPS)/3_1_place_spares
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(B)/3_1_place_spares.log

$(STAMPS)/3_2_place_repair: $(B)/3_1_place_spares.odb flow/repair.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/3_2_place_repair.odb: $(STAMPS)/3_2_place_repair
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(B)/3_2_place_repair.log

$(STAMPS)/3_3_place_dp: $(B)/3_2_place_repair.odb flow/detail.tcl $(SETUP) $(CONSTRAINTS) FORCE
	$(update_stamp)

$(B)/3_3_place_dp.odb: $(STAMPS)/3_3_place_dp
	$(OPENROAD) flow/detail.tcl 2>&1 | tee $(B)/3_3_place_dp.log

# Clock tree, then timing repair on the propagated clocks
$(STAMPS)/4_1_cts: $(B)/3_3_place_dp.odb flow/cts.tcl flow/report.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(CONSTRAINTS) flow/legalize.tcl FORCE
	$(update_stamp)

$(B)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/4_1_cts.log

$(STAMPS)/4_2_cts_repair: $(B)/4_1_cts.odb flow/cts_repair.tcl flow/report.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/tree.sdc flow/legalize.tcl FORCE
	$(update_stamp)

$(B)/4_2_cts_repair.odb: $(STAMPS)/4_2_cts_repair
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(B)/4_2_cts_repair.log

# Routing
$(STAMPS)/5_1_grt: $(B)/4_2_cts_repair.odb flow/grt.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/tree.sdc FORCE
	$(update_stamp)

$(B)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(B)/5_1_grt.log

$(STAMPS)/5_2_route: $(B)/5_1_grt.odb flow/route.tcl flow/$(DESIGN)/route.tcl $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/tree.sdc FORCE
	$(update_stamp)

$(B)/5_2_route.odb: $(STAMPS)/5_2_route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/5_2_route.log

# Final database with fill, and the hand-off views written beside it
$(STAMPS)/6_final: $(B)/5_2_route.odb flow/final.tcl flow/report.tcl flow/$(DESIGN)/route.tcl $(SETUP) $(CONSTRAINTS) flow/$(DESIGN)/tree.sdc FORCE
	$(update_stamp)

$(B)/6_final.odb: $(STAMPS)/6_final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(B)/6_final.log

$(STAMPS)/6_final_gds: $(B)/6_final.odb flow/stream.py FORCE
	$(update_stamp)

$(B)/6_final.gds: $(STAMPS)/6_final_gds
	klayout -b -r flow/stream.py -rd design=$(DESIGN) -rd def_file=$(B)/6_final.def -rd gds=$@ \
		-rd kit=$(PDK_ROOT)/ihp-sg13g2 2>&1 | tee $(B)/6_final_gds.log

# ECO on the routed database: the last timing and electrical violations, repaired on the sign-off
# command's own extraction, in rounds until the extraction of a round shows none (flow/eco.sh). The
# extraction of 6_final asks only that the files were written, and the nets that its parasitics
# check names are rerouted by the first round; a round is clean only where that check passed.
# 7_eco is the hand-off database and the one that sign-off reads.
SPEF_DIR := $(B)/6_2_parasitics/parasitics

$(STAMPS)/6_2_parasitics: $(B)/6_final.odb $(CONSTRAINTS) signoff/$(DESIGN).toml FORCE
	$(update_stamp)

$(SPEF_DIR)/slow_1p08V_125C.spef: $(STAMPS)/6_2_parasitics
	signoff run signoff/$(DESIGN).toml --only parasitics -D build=$(B) -D final=6_final -j $(THREADS) \
		--out $(B)/6_2_parasitics || true
	test -s $@ && test -s $(SPEF_DIR)/fast_1p32V_m40C.spef

$(STAMPS)/7_eco: $(B)/6_final.odb $(SPEF_DIR)/slow_1p08V_125C.spef flow/eco.sh flow/eco.tcl flow/eco_check.tcl \
		flow/report.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(CONSTRAINTS) \
		flow/$(DESIGN)/tree.sdc signoff/$(DESIGN).toml FORCE
	$(update_stamp)

$(B)/7_eco.odb: $(STAMPS)/7_eco
	bash flow/eco.sh 2>&1 | tee $(B)/7_eco.log

$(STAMPS)/7_eco_gds: $(B)/7_eco.odb flow/stream.py FORCE
	$(update_stamp)

$(B)/7_eco.gds: $(STAMPS)/7_eco_gds
	klayout -b -r flow/stream.py -rd design=$(DESIGN) -rd def_file=$(B)/7_eco.def -rd gds=$@ \
		-rd kit=$(PDK_ROOT)/ihp-sg13g2 2>&1 | tee $(B)/7_eco_gds.log

# Pictures of the placed and the routed layout
$(B)/%.png: $(B)/%.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< $(OPENROAD) flow/image.tcl 2>&1 | tee $(B)/$*_image.log

# Every stage to GDS and the hand-off views, then the full sign-off with --record, the project's own scripts
# on the hand-off netlist and the view check, side by side. All of them run, and any failure fails.
signoff: gds images views
	status=0; \
	mkdir -p build/own; \
	bash tests/own_signoff.sh $(B) > build/own/own_signoff.log 2>&1 & own=$$!; \
	signoff run signoff/$(DESIGN).toml -D build=$(B) -j $(THREADS) --record > build/own/signoff_$(DESIGN).log 2>&1 & release=$$!; \
	wait $$release || status=1; \
	wait $$own || status=1; \
	cat build/own/signoff_$(DESIGN).log build/own/own_signoff.log; \
	$(MAKE) check-views || status=1; \
	exit $$status

# The release bars, on the same build, with a report folder of its own. A release compares its figures with
# the record, so it runs after make signoff.
release: gds views
	signoff run signoff/$(DESIGN).toml -D build=$(B) -j $(THREADS) --release --out $(B)/release

# Stimulus and expected results from the reference model
.PHONY: model
model:
	python3 model/make_cases.py

# Floorplan targets on the global placement, as in CI
check: $(B)/3_1_place_gp.odb flow/check_floorplan.tcl
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

check-floorplan: check

ci: check

clean:
	rm -rf $(B)

# The project's own sign-off scripts
include tests/own.mk tests/power.mk tests/layout.mk
include flow/views.mk

# Wire load before routing against the sign-off extraction, and the layer fit behind the flow's wire RC
.PHONY: wire-estimates wire-rc
wire-estimates: $(B)/5_1_grt.odb $(SPEF_DIR)/slow_1p08V_125C.spef
	WIRE_SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef WIRE_CSV=$(B)/wire_estimates.csv $(OPENROAD) \
		flow/wire_estimates.tcl 2>&1 | tee $(B)/wire_estimates.log

wire-rc: $(B)/6_final.odb $(SPEF_DIR)/slow_1p08V_125C.spef
	WIRE_DB=6_final WIRE_SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef WIRE_CSV=$(B)/wire_rc.csv $(OPENROAD) \
		flow/wire_rc.tcl 2>&1 | tee $(B)/wire_rc.log
	python3 flow/wire_rc.py $(B)/wire_rc.csv
