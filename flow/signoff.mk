# make signoff: every stage to the ECO round's GDS, the whole sign-off run, then the project's
# own measurements of what sign-off does not judge. Fails when any of them fails.

.PHONY: signoff

# The database that sign-off reads (signoff/duffel_mpr.toml: $flow/$final), and its parasitics
# as sign-off extracted them, for the own reports.
SIGNOFF_STAGE := 7_eco
SIGNOFF_RUN_DIR := build/signoff/duffel_mpr
SIGNOFF_JOBS := 12

# Own checks after sign-off, each a make goal with its settings; each runs even when an
# earlier one failed, so that one run shows every miss.
OWN_CHECKS := \
  "clock-report REPORT_STAGE=$(SIGNOFF_STAGE) REPORT_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics" \
  "hold-share REPORT_STAGE=$(SIGNOFF_STAGE) REPORT_SPEF_DIR=$(SIGNOFF_RUN_DIR)/parasitics" \
  "util" \
  "scan SCAN_FINAL_DB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb SCAN_NETLIST=$(FLOW_DIR)/$(SIGNOFF_STAGE).v" \
  "xcheck" \
  "hold-reports HANDOFF_ODB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb" \
  "views check-views HANDOFF_ODB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb"

signoff: $(FLOW_DIR)/$(SIGNOFF_STAGE).odb
	@mkdir -p $(LOGS)
	@failed=""; \
	$(SIGNOFF) run signoff/duffel_mpr.toml -j $(SIGNOFF_JOBS) > $(LOGS)/signoff_whole.log 2>&1 || failed="$$failed sign-off"; \
	tail -1 $(LOGS)/signoff_whole.log; \
	for check in $(OWN_CHECKS); do \
	  name=$${check%% *}; \
	  if $(MAKE) --no-print-directory $$check > $(LOGS)/own_$$name.log 2>&1; then echo "$$name: pass"; \
	  else echo "$$name: FAIL (see $(LOGS)/own_$$name.log)"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
