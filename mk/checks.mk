# Project checks beside the sign-off command

CHECKS := $(abspath $(BUILD))/checks
SELFTEST := $(CHECKS)/selftest
CELL_MODELS := $(CHECKS)/cells/cells.v

# Inputs, by default the final layout and netlist of the flow
CHECK_ODB ?= $(RUN)/final/final.odb
CHECK_NETLIST ?= $(RUN)/final/final.v
XPROP_NETLISTS ?= $(RUN)/synth/1_synth.v $(CHECK_NETLIST)
HOLD_PREFIX ?= hold

# Clock report settings. CLOCK_SPEF may name {corner}; left empty, the
# parasitics are estimated from placement.
CLOCK_SPEF ?=
CLOCK_CORNERS ?= SS TT FF
SIGNOFF_MODES := python3 -c 'import tomllib, sys; modes = tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["mode"]; \
	print(" ".join(mode["name"] for mode in modes) if len(sys.argv) < 2 else \
	" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))'
CLOCK_MODES ?= $(shell $(SIGNOFF_MODES))

# The timer passes no edge through a clock gate whose test enable is held at
# 1, so in shift the gated registers have no insertion delay. Their tree pins
# are measured in func.
CLOCK_FLAGS_shift := --allow-unclocked

OWN_CHECKS := scan-shift xprop layout-measures clock-report shift-enable-free
OWN_SELFTESTS := selftest-scan-si selftest-scan-se selftest-scan-gate selftest-xprop selftest-slvt selftest-hold selftest-clock selftest-shift-enable

.PHONY: own-checks own-checks-selftest cell-models $(OWN_CHECKS) $(OWN_SELFTESTS) xprop-rtl

# Run every check, and fail if any fails
own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Cell models from the kit's Liberty
cell-models: $(CELL_MODELS)
$(CELL_MODELS): scripts/cell_models.py scripts/clock_gate_model.py
	python3 scripts/cell_models.py $(CHECKS)/cells --platform $(PLATFORM_DIR)

# Shift patterns through every scan chain
scan-shift: $(CELL_MODELS)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECKS)/scan --cells $(CELL_MODELS)

# Four-state run from reset on each netlist
xprop: $(CELL_MODELS)
	failed=""; \
	for netlist in $(XPROP_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  python3 scripts/xprop_sim.py $(CHECKS)/xprop/$$name $$netlist $(CELL_MODELS) || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "XPROP FAIL:$$failed"; exit 1; fi; \
	echo "XPROP PASS: $(notdir $(XPROP_NETLISTS))"

# Icarus does not build the RTL yet, so this stays out of own-checks
xprop-rtl: $(CELL_MODELS)
	python3 scripts/xprop_sim.py $(CHECKS)/xprop/rtl $(RTL) $(CELL_MODELS)

# Utilization, SLVT and hold-buffer shares
layout-measures:
	$(OPENROAD) -python -exit -no_init scripts/layout_measures.py $(CHECK_ODB) $(HOLD_PREFIX)

# Insertion delay, skew and tree slew in each mode at each corner
clock-report:
	mkdir -p $(CHECKS)/clock
	failed=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    flags="$(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF))"; \
	    [ "$$mode" = shift ] && flags="$$flags $(CLOCK_FLAGS_shift)"; \
	    $(OPENROAD) -python -exit -no_init scripts/clock_report.py $(CHECK_ODB) $$mode $$corner \
	      $$($(SIGNOFF_MODES) $$mode) $$flags 2>&1 | tee $(CHECKS)/clock/$$mode.$$corner.log \
	      || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK REPORT FAIL:$$failed"; exit 1; fi; \
	echo "CLOCK REPORT PASS"

# Show that every check fails on a bad input
own-checks-selftest:
	failed=""; \
	for test in $(OWN_SELFTESTS); do \
	  echo "== $$test"; \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS SELFTEST FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS SELFTEST PASS: every check failed on its bad input"

# Run a check that must fail, and fail unless it does so with the message given
expect_failure = status=0; $(2) 2>&1 | tee $(SELFTEST)/$(1).log || status=$$?; \
	if [ $$status -eq 0 ]; then echo "SELFTEST FAIL: $(1) passed on a bad input"; exit 1; fi; \
	if ! grep -q '$(3)' $(SELFTEST)/$(1).log; then echo "SELFTEST FAIL: $(1) failed without '$(3)'"; exit 1; fi; \
	echo "SELFTEST PASS: $(1) failed with: $$(grep -m1 '$(3)' $(SELFTEST)/$(1).log)"

selftest-scan-si: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	python3 tests/cases/move_scan_connection.py $(CHECK_NETLIST) $(SELFTEST)/moved_si.v si
	@$(call expect_failure,scan-si,python3 scripts/scan_shift.py $(SELFTEST)/moved_si.v $(SELFTEST)/scan_si --cells $(CELL_MODELS),breaks after)

selftest-scan-se: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	python3 tests/cases/move_scan_connection.py $(CHECK_NETLIST) $(SELFTEST)/moved_se.v se
	@$(call expect_failure,scan-se,python3 scripts/scan_shift.py $(SELFTEST)/moved_se.v $(SELFTEST)/scan_se --cells $(CELL_MODELS),SCAN FAIL)

selftest-scan-gate: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	python3 tests/cases/move_scan_connection.py $(CHECK_NETLIST) $(SELFTEST)/moved_gate.v gate
	@$(call expect_failure,scan-gate,python3 scripts/scan_shift.py $(SELFTEST)/moved_gate.v $(SELFTEST)/scan_gate --cells $(CELL_MODELS),breaks after)

selftest-xprop: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	@$(call expect_failure,xprop,python3 scripts/xprop_sim.py $(SELFTEST)/xprop $(firstword $(XPROP_NETLISTS)) $(CELL_MODELS) --plusarg skip_reset,XPROP FAIL:)

selftest-slvt:
	mkdir -p $(SELFTEST)
	$(OPENROAD) -python -exit -no_init tests/cases/degrade_layout.py $(CHECK_ODB) $(SELFTEST)/slvt.odb slvt
	@$(call expect_failure,slvt,$(OPENROAD) -python -exit -no_init scripts/layout_measures.py $(SELFTEST)/slvt.odb $(HOLD_PREFIX),SLVT share)

selftest-hold:
	mkdir -p $(SELFTEST)
	$(OPENROAD) -python -exit -no_init tests/cases/degrade_layout.py $(CHECK_ODB) $(SELFTEST)/hold.odb hold
	@$(call expect_failure,hold,$(OPENROAD) -python -exit -no_init scripts/layout_measures.py $(SELFTEST)/hold.odb $(HOLD_PREFIX),hold buffers take)

selftest-clock:
	mkdir -p $(SELFTEST)
	@$(call expect_failure,clock,$(OPENROAD) -python -exit -no_init scripts/clock_report.py $(CHECK_ODB) func SS \
	  $$($(SIGNOFF_MODES) func) tests/cases/tight_clock_slew.sdc,pins over 5.0 ps)

# Shift timing with scan enable free, with a hold uncertainty that no layout
# meets
selftest-shift-enable:
	mkdir -p $(SELFTEST)/shift_enable_free
	@$(call expect_failure,shift-enable,$(MAKE) --no-print-directory shift-enable-free \
	  SHIFT_REPORTS=$(SELFTEST)/shift_enable_free SHIFT_EXTRA_SDC=tests/cases/large_hold_uncertainty.sdc,SHIFT ENABLE FREE FAIL at: SS FF)

# Break a copy of the RTL with each patch in tests/cases/assert_*.patch and
# run the bench part that the patch names, which must stop on the assertion
# that the patch names. Each bench part first runs on the unbroken RTL.
ASSERTION_PATCHES := $(sort $(wildcard tests/cases/assert_*.patch))

.PHONY: assertion-selftest
assertion-selftest:
	python3 scripts/assertion_selftest.py $(CHECKS)/assertions --control $(ASSERTION_PATCHES)

# Prove that the miss entry states exclude each other, from which the
# surviving mutant entry_wait[6] in the entry_free branch changes nothing.
# A copy that breaks those states must fail within 7 cycles from reset, and
# a proof or check that ends in a time-out fails the target.
PROOFS := $(CHECKS)/proofs

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(PROOFS)
	mkdir -p $(PROOFS)/broken
	cd tests/formal && sby -f -d $(PROOFS)/entry_state entry_state.sby prove || true
	@status=$$(cut -d' ' -f1 $(PROOFS)/entry_state/status 2>/dev/null); \
	if [ "$$status" != PASS ]; then echo "MUTANT PROOFS FAIL: the entry state proof gives $${status:-no verdict}, not PASS"; exit 1; fi
	cp -r rtl tb tests $(PROOFS)/broken/
	patch -p1 --batch --forward --fuzz=0 -d $(PROOFS)/broken -i $(abspath tests/cases/proof_entry_alloc_waiting.patch)
	cd $(PROOFS)/broken/tests/formal && sby -f -d $(PROOFS)/entry_state_broken entry_state.sby bmc || true
	@status=$$(cut -d' ' -f1 $(PROOFS)/entry_state_broken/status 2>/dev/null); \
	if [ "$$status" != FAIL ]; then echo "MUTANT PROOFS FAIL: the entry state check gives $${status:-no verdict} on a broken miss queue, not FAIL"; exit 1; fi
	@echo "MUTANT PROOFS PASS: entry states proved exclusive, and the check fails on a broken copy: $$(grep -m1 -o 'failed assertion.*' $(PROOFS)/entry_state_broken/logfile.txt)"
