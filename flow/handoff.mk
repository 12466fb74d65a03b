# Hand-off to the chip top: GDS, LEF abstract, netlist, SPEF per corner, Liberty and ports-only SDC per corner and mode; their check; hold reports

# Settings shared with the main Makefile, with defaults when this file is used alone
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
OPENROAD_VERSION ?= $(shell openroad -version 2>/dev/null)

# Database and outputs
# The final database may be the ECO's: make views HANDOFF_ODB=$(FLOW_DIR)/7_eco.odb.
# The GDS is the one written beside it.
HANDOFF_ODB ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_OUT ?= $(FLOW_DIR)/handoff
HANDOFF_STAMPS := $(FLOW_DIR)/stamps
HANDOFF_LOGS := $(FLOW_DIR)/logs

# Parasitics
# Empty: each corner's SPEF is extracted from the database with the kit's rules. A folder
# (sign-off's parasitics, CORNER.spef) is copied instead.
HANDOFF_SPEF_DIR ?=

# Sessions
# Two threads a session, so that two corners can run side by side (make -j2) within four threads.
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD ?= openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA ?= sta -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_SETTINGS = "$(OPENROAD_VERSION)" threads=$(HANDOFF_THREADS) spef=$(HANDOFF_SPEF_DIR)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_SRAM_VIEWS := $(foreach m,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
                        $(VIEWS_DIR)/$(m)_slow.lib $(VIEWS_DIR)/$(m)_fast.lib)
HANDOFF_SDC := constraints/duffel_mpr.sdc
HANDOFF_ENV = VIEWS_DIR=$(VIEWS_DIR) DESIGN_SDC=$(HANDOFF_SDC)

.PHONY: views check-views hold-reports FORCE
.DELETE_ON_ERROR:

# Content stamps, as in the back end
# A SPEF counts without its *DATE line, so that views written again from the same database
# leave the reports that read them alone.
define handoff_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); for spef in $(3); do grep -v '^\*DATE' $$spef | sha256sum; done; \
	  printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@F) changed"; fi
endef

# One OpenROAD session: script, log name, environment
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------------------------
# Views
# One session per corner and mode. The func session extracts the SPEF and writes the func
# Libertys (longest paths for max, shortest for min) and SDC; the tt one also writes LEF and
# netlist. The shift session writes the shift Libertys and SDC on that SPEF.
# handoff_liberty: the Liberty of a mode and corner without its suffix, as flow/views.tcl names it.
handoff_liberty = duffel_mpr_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_MODE_VIEWS = $(foreach c,$(2),$(HANDOFF_OUT)/$(call handoff_liberty,$(1),$(c)).lib \
                       $(HANDOFF_OUT)/$(call handoff_liberty,$(1),$(c))_min.lib $(HANDOFF_OUT)/duffel_mpr_$(1)_$(c).sdc)
HANDOFF_VIEWS := $(HANDOFF_OUT)/duffel_mpr.gds $(HANDOFF_OUT)/duffel_mpr.lef $(HANDOFF_OUT)/duffel_mpr.v \
                 $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/duffel_mpr_$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),$(call HANDOFF_MODE_VIEWS,$(m),$(HANDOFF_CORNERS)))
HANDOFF_VIEW_INPUTS := flow/views.tcl constraints/duffel_mpr_views.sdc $(HANDOFF_SDC) $(HANDOFF_SRAM_VIEWS)

views: $(HANDOFF_VIEWS)

# One views session: corner, mode, further environment
define handoff_views_run
	$$(call handoff_run,flow/views.tcl,handoff_views_$(1)_$(2),VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DB=$(HANDOFF_ODB) \
	  VIEWS_OUT=$(HANDOFF_OUT) $(3))
	grep -h "^views:" $(HANDOFF_LOGS)/handoff_views_$(1)_$(2).log | grep -v "^views: derate share\|^views: shortest path"
endef

define handoff_corner
$(HANDOFF_STAMPS)/handoff_views_$(1)_func: $(HANDOFF_ODB) $(HANDOFF_SRAM_VIEWS) FORCE
	$$(call handoff_stamp,$(HANDOFF_ODB) $(HANDOFF_VIEW_INPUTS),$(HANDOFF_SETTINGS),\
	  $(if $(HANDOFF_SPEF_DIR),$(HANDOFF_SPEF_DIR)/$(1).spef))

$(HANDOFF_OUT)/duffel_mpr_$(1).spef $(call HANDOFF_MODE_VIEWS,func,$(1)) \
    $(if $(filter tt_%,$(1)),$(HANDOFF_OUT)/duffel_mpr.lef $(HANDOFF_OUT)/duffel_mpr.v) &: \
    $(HANDOFF_STAMPS)/handoff_views_$(1)_func
$(call handoff_views_run,$(1),func,SPEF_DIR=$(HANDOFF_SPEF_DIR) VIEW_ONCE=$(if $(filter tt_%,$(1)),1,0))

$(HANDOFF_STAMPS)/handoff_views_$(1)_shift: $(HANDOFF_ODB) $(HANDOFF_SRAM_VIEWS) $(HANDOFF_OUT)/duffel_mpr_$(1).spef FORCE
	$$(call handoff_stamp,$(HANDOFF_ODB) $(HANDOFF_VIEW_INPUTS),$(HANDOFF_SETTINGS),$(HANDOFF_OUT)/duffel_mpr_$(1).spef)

$(call HANDOFF_MODE_VIEWS,shift,$(1)) &: $(HANDOFF_STAMPS)/handoff_views_$(1)_shift
$(call handoff_views_run,$(1),shift)
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(c))))

# The GDS is the finish stage's, copied
$(HANDOFF_STAMPS)/handoff_gds: $(HANDOFF_GDS) FORCE
	$(call handoff_stamp,$(HANDOFF_GDS))

$(HANDOFF_OUT)/duffel_mpr.gds: $(HANDOFF_STAMPS)/handoff_gds
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# ---------------------------------------------------------------------------------------------
# View check
# The LEF against the database, then each corner's and mode's Libertys and ports-only SDC in a
# one-instance wrapper against flat timing of the database in that mode on the corner's SPEF.
# CHECK_VIEWS_DIR may name another set of views, such as the broken ones of
# tests/handoff/break_views.py; every stage runs, and the target fails when one fails.
CHECK_VIEWS_DIR ?= $(HANDOFF_OUT)
CHECK_OUT := $(CHECK_VIEWS_DIR)/check
CHECK_ENV = CHECK_VIEWS=$(CHECK_VIEWS_DIR) CHECK_OUT=$(CHECK_OUT) CHECK_DB=$(HANDOFF_ODB)
CHECK_VIEWS := $(CHECK_VIEWS_DIR)/duffel_mpr.lef \
               $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(CHECK_VIEWS_DIR)/$(call handoff_liberty,$(m),$(c)).lib \
                 $(CHECK_VIEWS_DIR)/$(call handoff_liberty,$(m),$(c))_min.lib $(CHECK_VIEWS_DIR)/duffel_mpr_$(m)_$(c).sdc))
CHECK_SPEF := $(foreach c,$(HANDOFF_CORNERS),$(CHECK_VIEWS_DIR)/duffel_mpr_$(c).spef)
CHECK_LOGS := $(HANDOFF_LOGS)/check_views_lef.log \
              $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
                $(HANDOFF_LOGS)/check_views_flat_$(m)_$(c).log $(HANDOFF_LOGS)/check_views_model_$(m)_$(c).log))

check-views: $(CHECK_OUT)/check_views.txt
	@cat $<

$(HANDOFF_STAMPS)/check_views_$(notdir $(CHECK_VIEWS_DIR)): $(CHECK_VIEWS) $(CHECK_SPEF) FORCE
	$(call handoff_stamp,$(HANDOFF_ODB) $(CHECK_VIEWS) scripts/check_views.tcl $(HANDOFF_SDC) $(HANDOFF_SRAM_VIEWS),$(HANDOFF_SETTINGS),\
	  $(CHECK_SPEF))

$(CHECK_OUT)/check_views.txt: $(HANDOFF_STAMPS)/check_views_$(notdir $(CHECK_VIEWS_DIR))
	@mkdir -p $(CHECK_OUT) $(HANDOFF_LOGS)
	@failed=0; \
	$(HANDOFF_ENV) $(CHECK_ENV) CHECK_STAGE=lef $(HANDOFF_OPENROAD) scripts/check_views.tcl \
	  > $(HANDOFF_LOGS)/check_views_lef.log 2>&1 || failed=1; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) $(CHECK_ENV) CHECK_STAGE=flat CHECK_MODE=$$mode CHECK_CORNER=$$corner $(HANDOFF_OPENROAD) \
	      scripts/check_views.tcl > $(HANDOFF_LOGS)/check_views_flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	    $(HANDOFF_ENV) $(CHECK_ENV) CHECK_STAGE=model CHECK_MODE=$$mode CHECK_CORNER=$$corner $(HANDOFF_STA) \
	      scripts/check_views.tcl > $(HANDOFF_LOGS)/check_views_model_$${mode}_$$corner.log 2>&1 || failed=1; \
	  done; \
	done; \
	grep -h "^check-views:\|^Error" $(CHECK_LOGS) > $@.new; \
	if [ $$failed -ne 0 ]; then grep -v "FAIL" $@.new; echo "check-views: FAIL ($$(grep -c FAIL $@.new) failures, listed in $(HANDOFF_LOGS)/check_views_*.log)"; rm $@.new; exit 1; fi; \
	mv $@.new $@

# ---------------------------------------------------------------------------------------------
# Hold reports
# One session per corner and mode on the routed database and the corner's SPEF from the views.
HOLD_OUT := $(HANDOFF_OUT)/hold
HOLD_REPORTS := $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(HOLD_OUT)/hold_$(m)_$(c).rpt))

hold-reports: $(HOLD_REPORTS)
	@grep -h "^worst\|^endpoints" $(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(HANDOFF_LOGS)/hold_report_$(m)_$(c).log))

define handoff_hold
$(HANDOFF_STAMPS)/handoff_hold_$(1)_$(2): $(HANDOFF_ODB) $(HANDOFF_OUT)/duffel_mpr_$(2).spef FORCE
	$$(call handoff_stamp,$(HANDOFF_ODB) scripts/hold_reports.tcl $(HANDOFF_SDC) $(HANDOFF_SRAM_VIEWS),$(HANDOFF_SETTINGS),\
	  $(HANDOFF_OUT)/duffel_mpr_$(2).spef)

$(HOLD_OUT)/hold_$(1)_$(2).rpt: $(HANDOFF_STAMPS)/handoff_hold_$(1)_$(2)
	@mkdir -p $(HOLD_OUT)
	$$(call handoff_run,scripts/hold_reports.tcl,hold_report_$(1)_$(2),SIGNOFF_MODE=$(1) HOLD_CORNER=$(2) \
	  HOLD_DB=$(HANDOFF_ODB) HOLD_SPEF=$(HANDOFF_OUT)/duffel_mpr_$(2).spef HOLD_REPORT=$$@)
endef
$(foreach c,$(HANDOFF_CORNERS),$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_hold,$(m),$(c)))))
