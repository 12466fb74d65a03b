# Duffel-MPR build: run-time views, synthesis by OpenROAD-flow-scripts, then the own OpenROAD stages

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Tools and threads
# OpenROAD runs on a fixed 8 threads, so that results do not depend on the machine.
THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SIGNOFF := signoff
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

# Folders
# build/ is a link to /var/cache in a working checkout; a fresh clone makes it a plain folder.
VIEWS_DIR := build/views
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
REPORTS := $(FLOW_DIR)/reports
STAGE_ENV := FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates. A stage's stamp holds
# the hashes of its inputs and its settings, and is rewritten only when they differ from the
# last run, so its date moves only then. Each output depends on its stamp alone. The scratch
# copy is named by process: two make runs that share a stamp (the SRAM views' is read by every
# own check) otherwise move each other's copy away.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

# ---------------------------------------------------------------------------------------------
# Flow: views, synthesis, floorplan, placement

.PHONY: sram-views synth floorplan place util early check-floorplan image

# SRAM views
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_FILES := $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(m).lef \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
VIEWS := $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef $(VIEWS_DIR)/$(m)_slow.lib $(VIEWS_DIR)/$(m)_fast.lib)

sram-views: $(VIEWS)

$(STAMPS)/sram_views: FORCE
	$(call stamp,flow/views.sh $(KIT_SRAM_FILES))

$(VIEWS) &: $(STAMPS)/sram_views
	sh flow/views.sh $(VIEWS_DIR)

# Synthesis
# ORFS decides by file dates, so its work folder is cleared whenever our stamp says that the
# RTL or the settings changed.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS_WORK := $(abspath $(FLOW_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/duffel_mpr/base

synth: $(FLOW_DIR)/1_synth.v

# Only the design's top and sources count from design.json; its bench settings do not.
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')

$(STAMPS)/synth: $(VIEWS) FORCE
	$(call stamp,$(RTL) flow/config.mk $(VIEWS),"$(YOSYS_VERSION)" top=$(DESIGN_TOP))

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	rm -rf $(ORFS_WORK)
	mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) synth > $(LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -A3 "Chip area\|Number of cells" $(ORFS_WORK)/reports/sky130hd/duffel_mpr/base/synth_stat.txt | tail -4

# Floorplan
FLOORPLAN_INPUTS := $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/setup.tcl flow/settings.tcl \
                    flow/macros.tcl flow/pins.tcl constraints/duffel_mpr.sdc $(VIEWS)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v $(VIEWS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),"$(OPENROAD_VERSION)" threads=$(THREADS))

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(LOGS)
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	grep "^floorplan:" $(LOGS)/2_floorplan.log

# Placement
# The DFT scripts flow/scan_*.tcl are sourced by flow/place.tcl when present, so they count too.
# The stitch script writes its chain description where SCAN_CHAINS_JSON points.
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/setup.tcl flow/settings.tcl \
               flow/sram_buffers.tcl flow/port_buffers.tcl flow/spares.tcl \
               constraints/duffel_mpr.sdc $(VIEWS) $(wildcard flow/scan_*.tcl)

place: $(FLOW_DIR)/3_place.odb

$(STAMPS)/place: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),"$(OPENROAD_VERSION)" threads=$(THREADS))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_1_place_gp.odb &: $(STAMPS)/place
	mkdir -p $(LOGS)
	$(STAGE_ENV) SCAN_CHAINS_JSON=$(abspath $(FLOW_DIR)/scan_chains.json) $(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	cat $(REPORTS)/3_place_timing.txt

# Utilization
UTIL_INPUTS := $(FLOW_DIR)/3_1_place_gp.odb $(FLOW_DIR)/3_place.odb scripts/utilization.tcl flow/macros.tcl

util: $(REPORTS)/utilization.txt
	@cat $<

$(STAMPS)/util: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(UTIL_INPUTS),"$(OPENROAD_VERSION)")

$(REPORTS)/utilization.txt: $(STAMPS)/util
	mkdir -p $(REPORTS)
	$(STAGE_ENV) $(OPENROAD) scripts/utilization.tcl > $(LOGS)/utilization.log 2>&1 || { tail -20 $(LOGS)/utilization.log; exit 1; }
	grep "^utilization:" $(LOGS)/utilization.log | sed 's/^utilization: //' > $@

# Early sign-off of constraints and taps on the placed database, both modes
EARLY_INPUTS := $(FLOW_DIR)/3_place.odb constraints/duffel_mpr.sdc signoff/duffel_mpr.toml \
                signoff/duffel_mpr.limits.toml design.json $(VIEWS)

early: $(REPORTS)/early.txt

$(STAMPS)/early: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(EARLY_INPUTS))

$(REPORTS)/early.txt: $(STAMPS)/early
	mkdir -p $(REPORTS)
	$(SIGNOFF) run signoff/duffel_mpr.toml --early $(FLOW_DIR)/3_place.odb > $(LOGS)/early.log 2>&1 || { tail -30 $(LOGS)/early.log; exit 1; }
	tail -1 $(LOGS)/early.log | tee $@

# Floorplan and scan targets on the placed design (CI); always runs
# The chains are judged by the scan report once the flow stitches them.
check-floorplan: $(FLOW_DIR)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl
	if [ -f flow/scan_stitch.tcl ]; then \
	  openroad -no_init -threads $(THREADS) -python -exit scripts/scan_report.py --db $(FLOW_DIR)/3_place.odb \
	    --chains $(FLOW_DIR)/scan_chains.json; \
	else \
	  echo "chains: not judged, the flow has no stitch script yet"; \
	fi

# Picture of the placed layout
image: $(REPORTS)/placed.png

$(STAMPS)/image: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_place.odb scripts/placed_image.tcl,"$(OPENROAD_VERSION)")

$(REPORTS)/placed.png: $(STAMPS)/image
	mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(STAGE_ENV) IMAGE=$(abspath $@) openroad -no_init -threads $(THREADS) -gui -exit scripts/placed_image.tcl > $(LOGS)/image.log 2>&1
	test -s $@

# ---------------------------------------------------------------------------------------------

# Other parts of the build: back end, scan and the rest, each in its own fragment
include $(wildcard flow/backend.mk flow/scan.mk tests/verify.mk flow/handoff.mk flow/signoff.mk)
