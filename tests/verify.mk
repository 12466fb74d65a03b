# Verification targets: model self-check, vectors, elaboration, bench groups of signoff, netlist checks

.PHONY: model-test vectors vectors-check lanes bench coverage mutants xcheck reset-bench extra-runs ci

SIGNOFF_CONFIG := signoff/duffel_mpr.toml
# Each signoff group run gets its own folder, since a run empties the folder it writes.
SIGNOFF_OUT := build/signoff

model-test:
	python3 model/test_model.py

# The committed vectors must be what the generator writes now.
vectors:
	python3 model/gen_cases.py
	python3 tb/extra_cases.py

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

# Own Verilator builds of the RTL benches. The kit's Verilog models serve the two kit cells that the RTL
# instantiates (root mux and clock gate).
VERIFY_OUT ?= build/verify
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
# --x-initial unique lets +verilator+rand+reset give the start state: 0 zeros, 1 ones, 2 random from the seed.
VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 1 \
	$(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODELS) $(RTL_FILES)

# Reset bench: rst_n at its minimum length in mid-traffic over every cycle of the host crossing and of the
# strobe crossing, with the port accesses from the first cycle after it. Runs from zeros, ones and three
# random starts (the first reset of a random start is not judged, see the bench), and at the bench's three
# clk_host periods.
RESET_RUNS := +verilator+rand+reset+0 \
	+verilator+rand+reset+1 \
	+verilator+rand+reset+2,+verilator+seed+1,+judge_first_reset=0 \
	+verilator+rand+reset+2,+verilator+seed+2,+judge_first_reset=0 \
	+verilator+rand+reset+2,+verilator+seed+3,+judge_first_reset=0 \
	+host_period_ps=7100 \
	+host_period_ps=41300

reset-bench:
	mkdir -p $(VERIFY_OUT)/reset
	$(VERILATE) --Mdir $(VERIFY_OUT)/reset/obj --top-module duffel_mpr_reset_tb -o bench tb/duffel_mpr_reset_tb.sv \
		> $(VERIFY_OUT)/reset/build.log 2>&1
	status=0; for run in $(RESET_RUNS); do \
		log=$(VERIFY_OUT)/reset/$$(echo $$run | tr -d +).log; \
		$(VERIFY_OUT)/reset/obj/bench $$(echo $$run | tr , ' ') > $$log 2>&1; \
		if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; \
		then echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; status=1; fi; \
	done; exit $$status

# Bench runs beyond the twelve of design.json, from tests/cases
EXTRA_RUNS := +test=slot_order +test=zero_fade +test=late_lock

extra-runs:
	mkdir -p $(VERIFY_OUT)/extra
	$(VERILATE) --Mdir $(VERIFY_OUT)/extra/obj --top-module duffel_mpr_tb -o bench tb/duffel_mpr_tb.sv \
		> $(VERIFY_OUT)/extra/build.log 2>&1
	status=0; for run in $(EXTRA_RUNS); do \
		log=$(VERIFY_OUT)/extra/$$(echo $$run | tr -d +).log; \
		$(VERIFY_OUT)/extra/obj/bench $$(echo $$run | tr , ' ') +period_ns=12.218875 > $$log 2>&1; \
		if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; \
		then echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; status=1; fi; \
	done; exit $$status

# The test command of README.md: RTL checks, then the flow through placement and its checks
ci: model-test vectors-check lanes lanes-bench lanes-mutants bench reset-bench extra-runs coverage mutants synth xcheck place util early check-floorplan spares-placed congestion-cases

# The spare check on the placed design, and on its broken copy (specification, "Spare cells").
.PHONY: spares-placed congestion-cases
spares-placed: $(FLOW_DIR)/3_place.odb
	$(MAKE) check-spares check-spares-broken SPARES_DB=$(FLOW_DIR)/3_place.odb

# The congestion check's own cases: it must pass the good pair and fail each tampered input.
congestion-cases:
	python3 tests/congestion/check_congestion_image.py

# Bench runs of the other legal lane counts, LANES = 3 and 2, each on a run-time copy of the top whose default
# LANES is that count, with the vectors of tests/cases/lanesN and zero_fadeN (see tests/lanes/bench_lanes.sh).
.PHONY: lanes-bench
lanes-bench:
	LANES_OUT=$(VERIFY_OUT)/lanes tests/lanes/bench_lanes.sh 3 2

# One-line RTL faults in logic that only LANES = 3 or 2 elaborates, each of which the lanes-bench runs must catch
# at the ports (tests/cases/lanes_mutants, tests/lanes/mutants_lanes.sh); sign-off's mutants build LANES = 4 only.
.PHONY: lanes-mutants
lanes-mutants:
	MUTANTS_OUT=$(VERIFY_OUT)/lanes_mutants tests/lanes/mutants_lanes.sh

# The default LANES = 4 elaborated from the working tree against a revision (SAME_REV, for example the one
# whose netlist a layout run uses): the same flip-flops and named wires and cells.
SAME_REV ?= HEAD
.PHONY: same-registers
same-registers:
	SAME_OUT=$(VERIFY_OUT)/same_registers tests/lanes/same_registers.sh $(SAME_REV)
