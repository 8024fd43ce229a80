# Own checks of the layout and netlists

CHECKS_DIR ?= build/ownchecks
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
OUTLINE_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Outline and utilization
check-utilization:
	python3 checks/outline.py --build $(BUILD) $(addprefix --lef ,$(OUTLINE_LEF))

# Every own check, each run even when an earlier one fails
OWN_CHECKS := check-utilization clock-offsets check-clock-slew check-scan check-reset-x check-reset-x-netlist check-power

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: PASS"

.PHONY: check-utilization own-checks

include tools/own_checks.mk
