# Project checks and model runs

.PHONY: test bench unit-test model

# Run the bench checks of the sign-off command on the RTL, coverage among
# them since the RTL freeze
SIGNOFF_OUT := $(abspath $(BUILD))/signoff
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(DESIGN).bench

# Test the reference model
unit-test:
	python3 -m pytest -q tests

# Model-check the link and pipeline rules, outside CI
model:
	sh model/run_models.sh $(abspath $(BUILD))/model

# Everything that CI runs, the bench half and the flow half side by side
.PHONY: test-bench test-flow
test:
	$(MAKE) --no-print-directory -j2 test-bench test-flow
	@echo "test: bench, model tests, flow through global placement, floorplan check and early sign-off done"

test-bench: bench unit-test cfg-reset-test

test-flow: check-floorplan early

# Shift timing with scan enable free, on the routed layout at SS and FF. The
# sign-off shift mode holds scan_en at 1, which leaves the shift paths of the
# flops behind clock gates untimed. Both corners run, and the target fails if
# either fails. SHIFT_EXTRA_SDC is read after the check's own constraints.
SHIFT_DATABASE ?= $(RUN)/final/final.odb
SHIFT_REPORTS ?= $(RUN)/reports
SHIFT_EXTRA_SDC ?=
.PHONY: shift-enable-free
shift-enable-free:
	mkdir -p $(SHIFT_REPORTS)
	failed=""; \
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DATABASE=$(SHIFT_DATABASE) EXTRA_SDC="$(SHIFT_EXTRA_SDC)" \
	    SPEF_OUT=$(SHIFT_REPORTS)/shift_enable_free_$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/shift_enable_free.tcl \
	    2>&1 | tee $(SHIFT_REPORTS)/shift_enable_free_$$corner.rpt || true; \
	  grep -q "^PASS" $(SHIFT_REPORTS)/shift_enable_free_$$corner.rpt || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "SHIFT ENABLE FREE FAIL at:$$failed"; exit 1; fi; \
	echo "SHIFT ENABLE FREE PASS at SS and FF"

# Register-port resets that reach part of a flop group before its edge
CFG_RESET_OBJ := $(abspath $(BUILD))/cfg_reset
CLOCK_GATE_SOURCE := import sys; sys.path.insert(0, "scripts"); from clock_gate_model import CLOCK_GATE; \
	print(CLOCK_GATE.format(name="ICGx1_ASAP7_75t_L"))
.PHONY: cfg-reset-test
cfg-reset-test:
	mkdir -p $(CFG_RESET_OBJ)
	python3 -c '$(CLOCK_GATE_SOURCE)' > $(CFG_RESET_OBJ)/clock_gate.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --top-module cfg_reset_tb -Mdir $(CFG_RESET_OBJ) -o cfg_reset_tb \
	  $(wildcard tb/models/*.sv) $(CFG_RESET_OBJ)/clock_gate.v $(RTL) tests/cfg_reset/cfg_reset_tb.sv \
	  > $(CFG_RESET_OBJ)/build.log 2>&1 || { tail -n 40 $(CFG_RESET_OBJ)/build.log; exit 1; }
	$(CFG_RESET_OBJ)/cfg_reset_tb
