# Hand-off views of the hand-off database (7_eco, or FINAL): make views, then make check-views

FINAL ?= 7_eco
VIEW_CONFIG ?= signoff/$(DESIGN).toml
export FINAL

VIEWS ?= $(B)/views
VIEW_WORK := $(B)/7_3_views
VIEW_MODES := $(shell python3 -c 'import sys, tomllib; print(*(mode["name"] for mode in \
	tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/$(DESIGN).common.toml)
VIEW_CORNERS := slow typ fast
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .v _pg.v .lef $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc) \
	$(VIEW_CORNERS:%=_%.lib))

# The views take the hand-off database as it stands once it exists, and never start the flow again,
# since the stage stamps also follow script edits meant for the next run. A build folder without the
# database runs the flow first.
HANDOFF := $(B)/$(FINAL).odb $(B)/$(FINAL).gds
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF)),$(HANDOFF))
# The ECO stage's last extraction, which is the sign-off command's own of the hand-off database
EXTRACTION := $(B)/$(FINAL)_parasitics
VIEW_INPUTS := $(HANDOFF) $(EXTRACTION)/slow_1p08V_125C.spef flow/views_layout.tcl flow/views_sdc.tcl flow/views_liberty.tcl $(SETUP) \
	$(sort $(wildcard constraints/*.sdc)) $(VIEW_CONFIG)

.PHONY: check-views

views: $(VIEW_FILES)

# Hash of the files given, kept only if it differs from the stamp's
define hash_stamp
@mkdir -p $(@D)
@sha1sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/7_3_views: $(HANDOFF_MISSING) FORCE
	$(call hash_stamp,$(VIEW_INPUTS))

# Layout, netlists and abstract
$(VIEWS)/$(DESIGN).gds: $(STAMPS)/7_3_views
	@mkdir -p $(@D)
	cp $(B)/$(FINAL).gds $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN).lef &: $(STAMPS)/7_3_views
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	$(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEW_WORK)/layout.log

# Parasitics by corner
$(VIEWS)/$(DESIGN)_%.spef: $(STAMPS)/7_3_views
	@mkdir -p $(@D)
	cp $(EXTRACTION)/$(CORNER_$*).spef $@

# Constraints by mode, on the slow corner's parasitics
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/7_3_views $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(VIEW_WORK)
	VIEW_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEW_WORK)/sdc_$*.log

# Timing models by corner, from the func constraints
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/7_3_views $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_%.spef
	@mkdir -p $(VIEW_WORK)
	VIEW_CORNER=$* $(OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEW_WORK)/liberty_$*.log

# Views read back against the hand-off database and the modes; VIEWS can name another folder
check-views:
	DB=$(B)/$(FINAL).odb VIEWS=$(VIEWS) LAYOUT_THREADS=$(THREADS) \
		tests/layout/run.sh tests/check_views.tcl VIEWS $(VIEW_WORK)/check_views.log
