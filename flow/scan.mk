# Scan targets: chain report on a database, flush test on the final netlist, and both on a broken copy

# Inputs
# The main Makefile may set these before the include. The chain description is
# written by flow/scan_stitch.tcl at the path in SCAN_CHAINS_JSON, which the place
# stage passes on in the environment.
SCAN_FLOW_DIR ?= build/flow
SCAN_OUT_DIR ?= build/scan
SCAN_PLACED_DB ?= $(SCAN_FLOW_DIR)/3_place.odb
SCAN_FINAL_DB ?= $(SCAN_FLOW_DIR)/6_final.odb
SCAN_NETLIST ?= $(SCAN_FLOW_DIR)/6_final.v
SCAN_CHAINS_JSON ?= $(abspath $(SCAN_FLOW_DIR)/scan_chains.json)
SCAN_MODELS ?= $(wildcard tb/models/*.sv)
SCAN_OPENROAD ?= openroad -no_init -threads 4
export SCAN_CHAINS_JSON

# The broken copies move one SCD in this chain.
SCAN_BROKEN_CHAIN ?= 3

.PHONY: scan scan-report scan-report-placed scan-report-broken scan-flush scan-flush-broken

scan: scan-report scan-report-broken scan-flush scan-flush-broken

# Chain report: exits non-zero on any rule broken
scan-report:
	mkdir -p $(SCAN_OUT_DIR)
	$(SCAN_OPENROAD) -python -exit scripts/scan_report.py --db $(SCAN_FINAL_DB) --chains $(SCAN_CHAINS_JSON) \
	  > $(SCAN_OUT_DIR)/report.txt 2>&1; status=$$?; cat $(SCAN_OUT_DIR)/report.txt; exit $$status

scan-report-placed:
	mkdir -p $(SCAN_OUT_DIR)
	$(SCAN_OPENROAD) -python -exit scripts/scan_report.py --db $(SCAN_PLACED_DB) --chains $(SCAN_CHAINS_JSON) \
	  > $(SCAN_OUT_DIR)/report_placed.txt 2>&1; status=$$?; cat $(SCAN_OUT_DIR)/report_placed.txt; exit $$status

# The report must fail on a database with one chain broken
scan-report-broken:
	mkdir -p $(SCAN_OUT_DIR)/broken
	$(SCAN_OPENROAD) -python -exit tests/scan/break_database.py --db $(SCAN_FINAL_DB) --chains $(SCAN_CHAINS_JSON) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_OUT_DIR)/broken/broken.odb
	if $(SCAN_OPENROAD) -python -exit scripts/scan_report.py --db $(SCAN_OUT_DIR)/broken/broken.odb \
	  --chains $(SCAN_CHAINS_JSON) > $(SCAN_OUT_DIR)/broken/report.txt 2>&1; then \
	  echo "scan report: FAIL, the broken database passed"; exit 1; \
	else \
	  grep VIOLATION $(SCAN_OUT_DIR)/broken/report.txt; echo "scan report: the broken database fails, as it must"; \
	fi

# Flush test on the final netlist
scan-flush:
	python3 tests/scan/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_JSON) \
	  --models $(SCAN_MODELS) --out $(SCAN_OUT_DIR)/flush

# The flush test must fail on a netlist with one chain broken
scan-flush-broken:
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS_JSON) \
	  --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_OUT_DIR)/broken/broken.v
	if python3 tests/scan/scan_flush.py --netlist $(SCAN_OUT_DIR)/broken/broken.v --chains $(SCAN_CHAINS_JSON) \
	  --models $(SCAN_MODELS) --out $(SCAN_OUT_DIR)/flush_broken; then \
	  echo "scan flush: FAIL, the broken chain passed"; exit 1; \
	else \
	  echo "scan flush: the broken chain fails, as it must"; \
	fi
