# RESET X CHECK
# The reset bench runs in four states on the design, the SRAM models and the stand-ins for the kit's cells.
PYTHON ?= python3
BUILD ?= build

XCHECK_SIM := poppy
XCHECK_OPTIONS := --top reset_xcheck_tb --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_RTL = $(shell $(PYTHON) scripts/file_list.py design.json)
XCHECK_DESIGN_FILES ?= $(XCHECK_RTL)
XCHECK_BENCH_FILES = $(wildcard macros/*.sv tb/models/*.sv) tb/reset_xcheck_tb.sv
XCHECK_FAULT := tests/faults/tap_clear_removed.patch

.PHONY: xcheck xcheck-fault

xcheck:
	@mkdir -p $(XCHECK_DIR)/design
	@printf '%s\n' $(XCHECK_DESIGN_FILES) $(XCHECK_BENCH_FILES) > $(XCHECK_DIR)/design/files.f
	$(XCHECK_SIM) sim -f $(XCHECK_DIR)/design/files.f $(XCHECK_OPTIONS) > $(XCHECK_DIR)/design/sim.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/design/sim.log; exit 1; }
	grep '^XCHECK' $(XCHECK_DIR)/design/sim.log
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/design/sim.log

# PLANTED FAULT
# The run must end with the bench's own verdict. A copy that fails to build or elaborate does not count.
xcheck-fault:
	rm -rf $(XCHECK_DIR)/fault
	mkdir -p $(XCHECK_DIR)/fault
	@cp --parents $(XCHECK_RTL) $(XCHECK_DIR)/fault/
	patch -s -d $(XCHECK_DIR)/fault -p1 < $(XCHECK_FAULT)
	@printf '%s\n' $(addprefix $(XCHECK_DIR)/fault/,$(XCHECK_RTL)) $(XCHECK_BENCH_FILES) > $(XCHECK_DIR)/fault/files.f
	! $(XCHECK_SIM) sim -f $(XCHECK_DIR)/fault/files.f $(XCHECK_OPTIONS) > $(XCHECK_DIR)/fault/sim.log 2>&1
	grep '^XCHECK' $(XCHECK_DIR)/fault/sim.log
	grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/fault/sim.log
	@echo "planted fault caught"
