# make signoff: every stage to the ECO round's GDS, the whole sign-off run, then the project's
# own measurements of what sign-off does not judge. Fails when any of them fails.

.PHONY: signoff check-spares check-spares-broken

# The database that sign-off reads (signoff/duffel_mpr.toml: $flow/$final), and its parasitics
# as sign-off extracted them, for the own reports.
SIGNOFF_STAGE := 7_eco
SIGNOFF_RUN_DIR := build/signoff/duffel_mpr
# Sign-off takes 11 cores; the own checks beside it take the rest (two-thread sessions).
SIGNOFF_JOBS := 11
# Extra flags of the whole run. A release run is make signoff SIGNOFF_FLAGS=--release, after a
# whole run with --record of its own whose runs/signoff.csv is committed: sign-off refuses
# --release with --record (a release compares its figures with the record).
SIGNOFF_FLAGS ?=

# Own checks, each a make goal with its settings; each runs even when an earlier one failed,
# so that one run shows every miss. Those beside sign-off read the database and netlist
# only (the views and hold reports extract their own SPEF); those after it read sign-off's SPEF.
OWN_CHECKS_BESIDE := \
  "util" \
  "scan SCAN_FINAL_DB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb SCAN_NETLIST=$(FLOW_DIR)/$(SIGNOFF_STAGE).v" \
  "xcheck" \
  "hold-reports HANDOFF_ODB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb" \
  "views check-views HANDOFF_ODB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb" \
  "check-spares check-spares-broken SPARES_DB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb"
OWN_CHECKS_AFTER := \
  "clock-report REPORT_STAGE=$(SIGNOFF_STAGE) REPORT_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics" \
  "hold-share REPORT_STAGE=$(SIGNOFF_STAGE) REPORT_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics"

# One own check: pass or FAIL on a line, its log in $(LOGS)/own_NAME.log
define own_checks
	for check in $(1); do \
	  name=$${check%% *}; \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/own_$$name.log 2>&1; then echo "$$name: pass"; \
	  else echo "$$name: FAIL (see $(LOGS)/own_$$name.log)"; echo $$name >> $(LOGS)/own_failed.txt; fi; \
	done
endef

signoff: $(FLOW_DIR)/$(SIGNOFF_STAGE).odb
	@mkdir -p $(LOGS)
	@: > $(LOGS)/own_failed.txt; rm -f $(LOGS)/signoff_whole.rc; \
	{ $(SIGNOFF) run signoff/duffel_mpr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_whole.log 2>&1; \
	  echo $$? > $(LOGS)/signoff_whole.rc; } & \
	$(call own_checks,$(OWN_CHECKS_BESIDE)); \
	wait; \
	tail -1 $(LOGS)/signoff_whole.log; \
	[ "$$(cat $(LOGS)/signoff_whole.rc 2>/dev/null)" = 0 ] || echo sign-off >> $(LOGS)/own_failed.txt; \
	$(call own_checks,$(OWN_CHECKS_AFTER)); \
	if [ -s $(LOGS)/own_failed.txt ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(LOGS)/own_failed.txt)"; exit 1; fi; \
	echo "make signoff: every check passed"

# Spare cells (specification, Floorplan, "Spare cells"): groups, reach, ties, clock and chain
# isolation, placement status. SPARES_DB is the hand-off database; the check's figures land in
# $(REPORTS)/check_spares_NAME.txt only when it passes, so that a failed check runs again.
SPARES_DB ?= $(FLOW_DIR)/$(SIGNOFF_STAGE).odb
SPARES_NAME = $(notdir $(basename $(SPARES_DB)))
SPARES_OUT := $(FLOW_DIR)/spares
# Two threads, as the other own checks beside sign-off; the check itself runs on one.
SPARES_THREADS ?= 2
SPARES_OPENROAD = openroad -no_init -threads $(SPARES_THREADS) -exit

check-spares: $(REPORTS)/check_spares_$(SPARES_NAME).txt
	@cat $<

$(STAMPS)/check_spares_$(SPARES_NAME): $(SPARES_DB) FORCE
	$(call stamp,$(SPARES_DB) scripts/check_spares.tcl flow/spares.tcl,"$(OPENROAD_VERSION)")

$(REPORTS)/check_spares_$(SPARES_NAME).txt: $(STAMPS)/check_spares_$(SPARES_NAME)
	@mkdir -p $(REPORTS) $(LOGS)
	SPARES_DB=$(SPARES_DB) $(SPARES_OPENROAD) scripts/check_spares.tcl > $(LOGS)/check_spares_$(SPARES_NAME).log 2>&1 \
	  || { grep "^check-spares\|^Error" $(LOGS)/check_spares_$(SPARES_NAME).log; exit 1; }
	grep "^check-spares" $(LOGS)/check_spares_$(SPARES_NAME).log > $@

# The check must fail on a broken copy of the same database (tests/spares/break_spares.tcl),
# with exactly the failures that the copy's faults call for: each one listed, and no other.
check-spares-broken: $(SPARES_DB)
	@mkdir -p $(SPARES_OUT)/broken $(LOGS)
	rm -f $(SPARES_OUT)/broken/broken.odb $(SPARES_OUT)/broken/expected.txt
	SPARES_DB=$(SPARES_DB) BREAK_OUT=$(SPARES_OUT)/broken/broken.odb BREAK_EXPECT=$(SPARES_OUT)/broken/expected.txt \
	  $(SPARES_OPENROAD) tests/spares/break_spares.tcl > $(LOGS)/break_spares.log 2>&1 || { tail -20 $(LOGS)/break_spares.log; exit 1; }
	grep "^break-spares" $(LOGS)/break_spares.log
	if SPARES_DB=$(SPARES_OUT)/broken/broken.odb $(SPARES_OPENROAD) scripts/check_spares.tcl \
	  > $(SPARES_OUT)/broken/check_spares.log 2>&1; then \
	  echo "check-spares: the broken database passed"; exit 1; fi
	@grep "^check-spares: FAIL" $(SPARES_OUT)/broken/check_spares.log
	@expected=$$(grep -c . $(SPARES_OUT)/broken/expected.txt); missing=0; \
	while read -r line; do \
	  grep -qF -- "check-spares: FAIL: $$line" $(SPARES_OUT)/broken/check_spares.log \
	    || { echo "check-spares: not reported on the broken database: $$line"; missing=1; }; \
	done < $(SPARES_OUT)/broken/expected.txt; \
	grep -qxF "check-spares: FAIL ($$expected failures)" $(SPARES_OUT)/broken/check_spares.log \
	  || { echo "check-spares: the broken database gives other than its $$expected failures"; missing=1; }; \
	[ $$missing -eq 0 ]; \
	echo "check-spares: the broken database fails on each of its $$expected faults and on nothing else, as it must"
