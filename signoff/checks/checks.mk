# Own checks
# Included by the Makefile, after tools/tools.mk and the levels' includes.

CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_ENV := SIM=$(SIM) PNR=$(PNR) CHECK_THREADS=$(CHECK_THREADS)

OWN_CHECKS := check-scan-channel check-scan-top check-known-outputs check-floorplan-targets \
  check-clock-targets check-cell-targets check-ir-targets

.PHONY: own-checks $(OWN_CHECKS)

# Shift a pattern through every scan chain
check-scan-channel:
	$(CHECK_ENV) python3 signoff/checks/scan_shift.py qdrc_channel --simulator tools/sim_check.sh \
	  --build $(CHECKS_BUILD)/scan

check-scan-top:
	$(CHECK_ENV) python3 signoff/checks/scan_shift.py kinnow_qdrc --simulator tools/sim_check.sh \
	  --build $(CHECKS_BUILD)/scan

# Simulate the RTL top from reset
check-known-outputs:
	$(CHECK_ENV) python3 signoff/checks/known_outputs.py --simulator tools/sim_check.sh \
	  --build $(CHECKS_BUILD)/known

# Layout targets
check-floorplan-targets:
	$(TOP_ENV) python3 signoff/checks/floorplan_targets.py --openroad $(OPENROAD) --build $(CHECKS_BUILD)/floorplan

check-clock-targets:
	$(TOP_ENV) $(CHECK_ENV) python3 signoff/checks/clock_targets.py --reader tools/pnr_check.sh \
	  --build $(CHECKS_BUILD)/clocks

check-cell-targets:
	python3 signoff/checks/cell_targets.py --build $(BUILD)

check-ir-targets:
	python3 signoff/checks/ir_targets.py $(wildcard $(BUILD)/signoff/*/report.json)

# Run every check, and fail at the end if any failed
own-checks:
	@failed=(); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed+=($$check); \
	done; \
	echo "own checks: $$(( $(words $(OWN_CHECKS)) - $${#failed[@]} )) of $(words $(OWN_CHECKS)) passed"; \
	if [ $${#failed[@]} -gt 0 ]; then echo "own checks failed: $${failed[*]}"; exit 1; fi
