# Back-end stages after placement: clock tree, routing, finish, ECO, hand-off views and clock and hold reports

# Settings shared with the main Makefile, with defaults when this file is used alone
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
THREADS ?= 8
OPENROAD ?= openroad -no_init -threads $(THREADS) -exit
OPENROAD_VERSION ?= $(shell openroad -version 2>/dev/null)
BACKEND_SDC ?= constraints/duffel_mpr.sdc
BACKEND_STAMPS := $(FLOW_DIR)/stamps
BACKEND_LOGS := $(FLOW_DIR)/logs
BACKEND_REPORTS := $(FLOW_DIR)/reports
BACKEND_ENV := FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) DESIGN_SDC=$(BACKEND_SDC)
BACKEND_SETTINGS := "$(OPENROAD_VERSION)" threads=$(THREADS)
SRAM_VIEWS := $(foreach m,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
                $(VIEWS_DIR)/$(m).lef $(VIEWS_DIR)/$(m)_slow.lib $(VIEWS_DIR)/$(m)_fast.lib)
STAGE_SHARED := flow/setup.tcl flow/settings.tcl $(BACKEND_SDC) constraints/flow_lockups.sdc $(SRAM_VIEWS)

.PHONY: cts groute droute finish eco clock-report hold-share window-slacks congestion-map routed-image wire-correlation FORCE

# Content stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they
# change, so a stage reruns on a change of content, not of file dates. The scratch copy is
# named by process, so that two make runs can share the folder.
define backend_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

# One OpenROAD session: script, log name, extra environment, and optionally another command
define backend_run
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	$(BACKEND_ENV) $(3) $(if $(4),$(4),$(OPENROAD)) $(1) > $(BACKEND_LOGS)/$(2).log 2>&1 || { tail -30 $(BACKEND_LOGS)/$(2).log; exit 1; }
endef

# Clock tree, timing and hold repair
cts: $(FLOW_DIR)/4_cts.odb

$(BACKEND_STAMPS)/cts: $(FLOW_DIR)/3_place.odb $(SRAM_VIEWS) FORCE
	$(call backend_stamp,$(FLOW_DIR)/3_place.odb flow/cts.tcl $(STAGE_SHARED),$(BACKEND_SETTINGS))

$(FLOW_DIR)/4_cts.odb: $(BACKEND_STAMPS)/cts
	$(call backend_run,flow/cts.tcl,4_cts)
	grep "^root:\|^trunk:\|^leaf gates:\|^gate copies:\|^macro clock:\|^balance:\|^worst slack\|^tns" $(BACKEND_LOGS)/4_cts.log

# Global route, repair and antennas
groute: $(FLOW_DIR)/5_1_grt.odb

$(BACKEND_STAMPS)/groute: $(FLOW_DIR)/4_cts.odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl $(STAGE_SHARED),$(BACKEND_SETTINGS))

$(FLOW_DIR)/5_1_grt.odb: $(BACKEND_STAMPS)/groute
	$(call backend_run,flow/global_route.tcl,5_1_grt)
	grep "^congestion:\|^electrical:\|^worst slack\|^tns" $(BACKEND_LOGS)/5_1_grt.log

# Detailed route
droute: $(FLOW_DIR)/5_2_route.odb

# Detailed routing is most of the back end and scales with cores (6.4 h of CPU
# at 108,000 cells), so it runs on its own pinned count; nothing else runs beside it.
DROUTE_THREADS ?= 14

$(BACKEND_STAMPS)/droute: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl,"$(OPENROAD_VERSION)" threads=$(DROUTE_THREADS))

$(FLOW_DIR)/5_2_route.odb: $(BACKEND_STAMPS)/droute
	$(call backend_run,flow/detail_route.tcl,5_2_route,,openroad -no_init -threads $(DROUTE_THREADS) -exit)
	grep "Number of violations" $(BACKEND_LOGS)/5_2_route.log | tail -1

# Fill, final database, DEF, netlist and GDS
FINAL := $(foreach ext,odb def v gds,$(FLOW_DIR)/6_final.$(ext))

finish: $(FINAL)

$(BACKEND_STAMPS)/finish: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/5_2_route.odb flow/finish.tcl flow/setup.tcl $(SRAM_VIEWS),$(BACKEND_SETTINGS))

$(FINAL) &: $(BACKEND_STAMPS)/finish
	$(call backend_run,flow/finish.tcl,6_final)

# Sign-off's extraction of 6_final, one SPEF per corner, for the ECO round
# signoff's parasitics check alone, in a folder of its own (a run empties its folder).
FINAL_SIGNOFF_DIR := $(FLOW_DIR)/signoff_6_final
ECO_SPEF_DIR ?= $(FINAL_SIGNOFF_DIR)/parasitics
ECO_SPEF := $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(ECO_SPEF_DIR)/ff_n40C_1v95.spef

$(BACKEND_STAMPS)/final_parasitics: $(FLOW_DIR)/6_final.odb FORCE
	$(call backend_stamp,$(FINAL) signoff/duffel_mpr.toml signoff/duffel_mpr.limits.toml,"$(shell signoff --version 2>/dev/null)")

$(FINAL_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef $(FINAL_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef &: $(BACKEND_STAMPS)/final_parasitics
	@mkdir -p $(BACKEND_LOGS)
	signoff run signoff/duffel_mpr.toml --only parasitics -D flow=$(FLOW_DIR) -D final=6_final \
	  --out $(FINAL_SIGNOFF_DIR) > $(BACKEND_LOGS)/final_parasitics.log 2>&1 || { tail -20 $(BACKEND_LOGS)/final_parasitics.log; exit 1; }

# ECO round on sign-off's parasitics, then fill and GDS as in finish
ECO_FINAL := $(foreach ext,odb def v gds,$(FLOW_DIR)/7_eco.$(ext))

eco: $(ECO_FINAL)

$(BACKEND_STAMPS)/eco: $(FLOW_DIR)/6_final.odb $(ECO_SPEF) FORCE
	$(call backend_stamp,$(FLOW_DIR)/6_final.odb $(ECO_SPEF) flow/eco.tcl flow/npc_pairs.py flow/eco_route.tcl flow/port_buffers.tcl flow/finish.tcl $(STAGE_SHARED),$(BACKEND_SETTINGS))

# The route runs again, at most ECO_ATTEMPTS times, while the router stops on a pin without
# access point (DRT-1231): each such pin's cell goes into the list of cells whose nets lose
# their wires (flow/eco_route.tcl).
ECO_ATTEMPTS := 3
ECO_BLIND := $(FLOW_DIR)/7_eco_blind.txt

$(ECO_FINAL) &: $(BACKEND_STAMPS)/eco
	$(call backend_run,flow/eco.tcl,7_eco_prepare,ECO_SPEF_DIR=$(ECO_SPEF_DIR))
	grep "^eco:\|^worst slack" $(BACKEND_LOGS)/7_eco_prepare.log
	: > $(ECO_BLIND)
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(BACKEND_LOGS)/7_eco_route_$$attempt.log; \
	  if $(BACKEND_ENV) ECO_BLIND=$(ECO_BLIND) $(OPENROAD) flow/eco_route.tcl > $$log 2>&1; then \
	    cp $$log $(BACKEND_LOGS)/7_eco_route.log; grep "^eco route" $$log; break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' $$log | sort -u); \
	  if [ -z "$$pins" ] || [ $$attempt -eq $(ECO_ATTEMPTS) ]; then tail -20 $$log; exit 1; fi; \
	  echo "eco route: attempt $$attempt stopped on a pin without access point of: $$pins"; \
	  printf '%s\n' $$pins >> $(ECO_BLIND); \
	done
	$(call backend_run,flow/finish.tcl,7_eco,FINISH_SOURCE=7_eco_route FINISH_RESULT=7_eco)

# Clock report: insertion delay and skew per domain and corner
# REPORT_STAGE names the database; REPORT_SPEF_DIR, where given, holds its SPEF per corner.
REPORT_STAGE ?= 4_cts
REPORT_SPEF_DIR ?=
REPORT_ENV = REPORT_DB=$(FLOW_DIR)/$(REPORT_STAGE).odb SPEF_DIR=$(REPORT_SPEF_DIR)

clock-report: $(BACKEND_REPORTS)/clock_report_$(REPORT_STAGE).txt

$(BACKEND_STAMPS)/clock_report_$(REPORT_STAGE): $(FLOW_DIR)/$(REPORT_STAGE).odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/$(REPORT_STAGE).odb scripts/clock_report.tcl $(BACKEND_SDC) $(SRAM_VIEWS) $(wildcard $(REPORT_SPEF_DIR)/*.spef),$(BACKEND_SETTINGS))

$(BACKEND_REPORTS)/clock_report_$(REPORT_STAGE).txt: $(BACKEND_STAMPS)/clock_report_$(REPORT_STAGE)
	$(call backend_run,scripts/clock_report.tcl,clock_report_$(REPORT_STAGE),$(REPORT_ENV))
	grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components\|^  sky130" $(BACKEND_LOGS)/clock_report_$(REPORT_STAGE).log | tee $@

# Hold share: hold buffers and delay cells over standard-cell area, and tt hold per mode
hold-share: $(BACKEND_REPORTS)/hold_share_$(REPORT_STAGE).txt

$(BACKEND_STAMPS)/hold_share_$(REPORT_STAGE): $(FLOW_DIR)/$(REPORT_STAGE).odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/$(REPORT_STAGE).odb scripts/hold_share.tcl $(BACKEND_SDC) $(wildcard $(REPORT_SPEF_DIR)/*.spef),$(BACKEND_SETTINGS))

$(BACKEND_REPORTS)/hold_share_$(REPORT_STAGE).txt: $(BACKEND_STAMPS)/hold_share_$(REPORT_STAGE)
	$(call backend_run,scripts/hold_share.tcl,hold_share_$(REPORT_STAGE)_func,$(REPORT_ENV) SIGNOFF_MODE=func)
	$(call backend_run,scripts/hold_share.tcl,hold_share_$(REPORT_STAGE)_shift,$(REPORT_ENV) SIGNOFF_MODE=shift)
	grep -h "^hold" $(BACKEND_LOGS)/hold_share_$(REPORT_STAGE)_func.log $(BACKEND_LOGS)/hold_share_$(REPORT_STAGE)_shift.log | sort -u | tee $@

# Window slacks: slack left at each end of the clk_ref phase window per corner, on extracted
# parasitics only (REPORT_SPEF_DIR must hold CORNER.spef), one session a corner.
WINDOW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

window-slacks: $(BACKEND_REPORTS)/window_slacks_$(REPORT_STAGE).txt

$(BACKEND_STAMPS)/window_slacks_$(REPORT_STAGE): $(FLOW_DIR)/$(REPORT_STAGE).odb FORCE
	@test -n "$(REPORT_SPEF_DIR)" || { echo "window-slacks: REPORT_SPEF_DIR not set"; exit 1; }
	$(call backend_stamp,$(FLOW_DIR)/$(REPORT_STAGE).odb scripts/window_slacks.tcl $(BACKEND_SDC) $(SRAM_VIEWS) $(foreach c,$(WINDOW_CORNERS),$(REPORT_SPEF_DIR)/$(c).spef),$(BACKEND_SETTINGS))

$(BACKEND_REPORTS)/window_slacks_$(REPORT_STAGE).txt: $(BACKEND_STAMPS)/window_slacks_$(REPORT_STAGE)
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	for corner in $(WINDOW_CORNERS); do \
	  log=$(BACKEND_LOGS)/window_slacks_$(REPORT_STAGE)_$$corner.log; \
	  $(BACKEND_ENV) WINDOW_DB=$(FLOW_DIR)/$(REPORT_STAGE).odb WINDOW_SPEF=$(REPORT_SPEF_DIR)/$$corner.spef \
	    WINDOW_CORNER=$$corner $(OPENROAD) scripts/window_slacks.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
	grep -hE "^window-slacks: (ss|tt|ff)_" $(foreach c,$(WINDOW_CORNERS),$(BACKEND_LOGS)/window_slacks_$(REPORT_STAGE)_$(c).log) | tee $@

# Congestion map of the global route: usage over capacity per routing cell and layer, as the
# router counts them, checked against the router's totals of the same guides, which the stage
# prints last in its log. The check runs first on its hand-written cases, good and broken.
congestion-map: $(BACKEND_REPORTS)/congestion_map.png

CONGESTION_CASES := tests/congestion/check_congestion_image.py tests/cases/congestion/map.csv tests/cases/congestion/grt.log

$(BACKEND_STAMPS)/congestion_map: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/5_1_grt.odb $(BACKEND_LOGS)/5_1_grt.log scripts/congestion_map.tcl scripts/congestion_image.py $(CONGESTION_CASES),"$(OPENROAD_VERSION)")

$(BACKEND_REPORTS)/congestion_map.png: $(BACKEND_STAMPS)/congestion_map
	python3 tests/congestion/check_congestion_image.py
	$(call backend_run,scripts/congestion_map.tcl,congestion_map,MAP_CSV=$(BACKEND_REPORTS)/congestion_tracks.csv)
	python3 scripts/congestion_image.py $(BACKEND_REPORTS)/congestion_tracks.csv $@ --router-log $(BACKEND_LOGS)/5_1_grt.log

# Routed picture: the final database with supplies hidden, for the README
IMAGE_STAGE ?= 6_final
routed-image: $(BACKEND_REPORTS)/routed_$(IMAGE_STAGE).png

$(BACKEND_STAMPS)/routed_image_$(IMAGE_STAGE): $(FLOW_DIR)/$(IMAGE_STAGE).odb FORCE
	$(call backend_stamp,$(FLOW_DIR)/$(IMAGE_STAGE).odb scripts/routed_image.tcl,"$(OPENROAD_VERSION)")

$(BACKEND_REPORTS)/routed_$(IMAGE_STAGE).png: $(BACKEND_STAMPS)/routed_image_$(IMAGE_STAGE)
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/$(IMAGE_STAGE).odb IMAGE=$(abspath $@) \
	  openroad -no_init -threads $(THREADS) -gui -exit scripts/routed_image.tcl > $(BACKEND_LOGS)/routed_image_$(IMAGE_STAGE).log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/routed_image_$(IMAGE_STAGE).log; exit 1; }

# Wire correlation: the flow's signal wire estimates against sign-off's extraction of 6_final
# at ss, per layer and per routed length (specification, Measurement definitions). The
# placement estimate is made afresh on 6_final's placement with flow/settings.tcl; the
# global-route estimate is the one that the global-route stage wrote.
WIRE_RC ?= met1=1.855e-4,met2=1.517e-4,met3=2.061e-4,met4=1.783e-4
wire-correlation: $(BACKEND_REPORTS)/wire_correlation.txt

$(BACKEND_STAMPS)/wire_correlation: $(FLOW_DIR)/6_final.odb $(ECO_SPEF) FORCE
	$(call backend_stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(FLOW_DIR)/5_1_grt_estimate_slow.spef scripts/wire_estimate.tcl scripts/wire_correlation.py flow/settings.tcl,"$(OPENROAD_VERSION)" "$(WIRE_RC)")

$(BACKEND_REPORTS)/wire_correlation.txt: $(BACKEND_STAMPS)/wire_correlation
	$(call backend_run,scripts/wire_estimate.tcl,wire_estimate,ESTIMATE_DB=$(FLOW_DIR)/6_final.odb ESTIMATE_SPEF=$(FLOW_DIR)/6_final_estimate.spef)
	python3 scripts/wire_correlation.py $(ECO_SPEF_DIR)/ss_100C_1v60.spef $(FLOW_DIR)/6_final.def $(WIRE_RC) \
	  placement=$(FLOW_DIR)/6_final_estimate_slow.spef global_route=$(FLOW_DIR)/5_1_grt_estimate_slow.spef | tee $@
