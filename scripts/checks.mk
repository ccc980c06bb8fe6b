# Own sign-off checks

OWN_DB ?= build/flow/6_final.odb
OWN_CHAINS ?= build/flow/reports/scan_chains.json
OWN_SPEF ?=
CHECKS_DIR ?= build/checks
CHECK_TIMEOUT ?= 1800

OWN_CHECKS := scan-shift xcheck clock-report check-utilization sram-reads loop-reserve
OWN_CHECKS_BAD := scan-shift-bad xcheck-bad clock-report-bad sram-reads-bad loop-reserve-bad

CLOCK_VIEWS = SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	SRAM_TYPICAL_LIBS="$(SRAM_LIB_SOURCES)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_SPEF=$(OWN_SPEF)

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# Run every check, go on past a failure and list the failures at the end.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check on $(OWN_DB)"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

own-checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS_BAD); do \
		echo "own-checks-bad: $$check on $(OWN_DB)"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-bad:$$failed"; exit 1; fi; \
	echo "own-checks-bad: PASS, every check failed on its bad input"

# Run a check on a bad input. It must fail on the named item, and not merely
# fail to run, which would prove nothing about the check.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@if $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log; then \
		echo "FAIL $(1): the check passed a bad input"; exit 1; \
	fi
	@if grep -q 'could not run' $(CHECKS_DIR)/$(1).log || ! grep -q '^FAIL $(3)' $(CHECKS_DIR)/$(1).log; then \
		echo "FAIL $(1): no line 'FAIL $(3)' in $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi
	@echo "$(1): failed on the bad input, as it must"
endef

# scan shift through every chain
scan-shift:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py --database $(OWN_DB) --chains $(OWN_CHAINS) --out $(CHECKS_DIR)/scan_shift --timeout $(CHECK_TIMEOUT) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

scan-shift-bad:
	$(call expect_failure,scan_shift_break,$(PYTHON) scripts/scan_shift.py --database $(OWN_DB) --chains $(OWN_CHAINS) --out $(CHECKS_DIR)/scan_shift_break --break-link --timeout $(CHECK_TIMEOUT),chain:7:shift)
	$(call expect_failure,scan_shift_swap,$(PYTHON) scripts/scan_shift.py --database $(OWN_DB) --chains $(OWN_CHAINS) --out $(CHECKS_DIR)/scan_shift_swap --swap-flops --timeout $(CHECK_TIMEOUT),chain:7:shift)

# control outputs known after each reset
xcheck:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/xcheck.py --database $(OWN_DB) --out $(CHECKS_DIR)/xcheck --timeout $(CHECK_TIMEOUT) 2>&1 | tee $(CHECKS_DIR)/xcheck.log

xcheck-bad:
	$(call expect_failure,xcheck_bad,$(PYTHON) scripts/xcheck.py --database $(OWN_DB) --out $(CHECKS_DIR)/xcheck_bad --drop-reset cfg_bvalid --timeout $(CHECK_TIMEOUT),output:cfg_bvalid)

# clock arrival at the registers of both clocks
clock-report:
	@mkdir -p $(CHECKS_DIR)
	$(CLOCK_VIEWS) CLOCK_DB=$(OWN_DB) CLOCK_OUT=$(CHECKS_DIR)/clock_report \
		timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads 3 -exit scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log
	@grep -q '^clock_report: PASS' $(CHECKS_DIR)/clock_report.log || { echo "FAIL clock_report: no PASS line"; exit 1; }

# cfg_clk moved by 1.5 ns, three times the bar, so that the means must part
clock-report-bad:
	$(call expect_failure,clock_report_bad,$(CLOCK_VIEWS) CLOCK_DB=$(OWN_DB) CLOCK_OUT=$(CHECKS_DIR)/clock_report_bad CLOCK_SHIFT="cfg_clk 1.5" timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads 3 -exit scripts/clock_report.tcl,means:)

# utilization over the L on the final database
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	-timeout $(CHECK_TIMEOUT) $(OPENROAD) -python -exit scripts/check_floorplan.py $(OWN_DB) > $(CHECKS_DIR)/check_utilization.log 2>&1
	@grep -E '^PASS utilization_l|^FAIL |^check_floorplan: [0-9]' $(CHECKS_DIR)/check_utilization.log || true
	@grep -q '^PASS utilization_l:' $(CHECKS_DIR)/check_utilization.log || { echo "FAIL check_utilization: no passing utilization_l line in $(CHECKS_DIR)/check_utilization.log"; exit 1; }
	@echo "check-utilization: PASS"

# SRAM read data registered on arrival
sram-reads:
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -python -exit scripts/sram_reads.py $(OWN_DB) 2>&1 | tee $(CHECKS_DIR)/sram_reads.log

sram-reads-bad:
	$(call expect_failure,sram_reads_bad,timeout $(CHECK_TIMEOUT) $(OPENROAD) -python -exit scripts/sram_reads.py --unregister $(OWN_DB),sram:)

# solver loop reserve on the routed parasitics at the slow corner
LOOP_SPEF ?= $(if $(OWN_SPEF),$(OWN_SPEF),$(basename $(OWN_DB))_ss_100C_1v60.spef)
LOOP_VIEWS = LOOP_DB=$(OWN_DB) LOOP_CORNER=ss_100C_1v60 LOOP_LIB=$(SLOW_LIB) LOOP_SRAM_LIBS="$(SRAM_LIB_SOURCES)"

loop-reserve:
	@mkdir -p $(CHECKS_DIR)
	$(LOOP_VIEWS) LOOP_SPEF=$(LOOP_SPEF) LOOP_OUT=$(CHECKS_DIR)/loop_reserve \
		timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads 3 -exit scripts/loop_reserve.tcl 2>&1 | tee $(CHECKS_DIR)/loop_reserve.log

# The decision registers' output nets carry 50 times their extracted
# capacitance, so the loop multiplier's paths must fail whatever their slack.
loop-reserve-bad:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spef_scale.py --pattern '$(LOOP_REGISTER_PATTERN)' --factor 50 $(LOOP_SPEF) $(CHECKS_DIR)/loop_reserve_bad.spef
	$(call expect_failure,loop_reserve_bad,$(LOOP_VIEWS) LOOP_SPEF=$(CHECKS_DIR)/loop_reserve_bad.spef LOOP_OUT=$(CHECKS_DIR)/loop_reserve_bad timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads 3 -exit scripts/loop_reserve.tcl,loop: loop multiplier)
	@rm -f $(CHECKS_DIR)/loop_reserve_bad.spef
