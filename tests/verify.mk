# Verification targets: model self-check, vectors, elaboration, bench groups of signoff, netlist checks

.PHONY: model-test vectors vectors-check lanes bench coverage mutants xcheck ci

SIGNOFF_CONFIG := signoff/duffel_mpr.toml
# Each signoff group run gets its own folder, since a run empties the folder it writes.
SIGNOFF_OUT := build/signoff

model-test:
	python3 model/test_model.py

# The committed vectors must be what the generator writes now.
vectors:
	python3 model/gen_cases.py

vectors-check: vectors
	git diff --exit-code --stat -- tests/cases

lanes:
	tests/lanes/check_lanes.sh

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j 4

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j 4

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j 6

# Four-state check that no control output is unknown after reset, on the synthesised netlist
xcheck: $(FLOW_DIR)/1_synth.v
	tests/xcheck/run_xcheck.sh $(FLOW_DIR)/1_synth.v 2000

# The test command of README.md: RTL checks, then the flow through placement and its checks
ci: model-test vectors-check lanes bench coverage mutants synth xcheck place util early check-floorplan
