# Own checks of the layout and netlists

CHECKS_DIR ?= build/ownchecks
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
OUTLINE_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Outline and utilization
OUTLINE_FLOORPLAN ?= $(BUILD)/2_floorplan.def

check-utilization:
	python3 checks/outline.py --build $(BUILD) --floorplan $(OUTLINE_FLOORPLAN) $(addprefix --lef ,$(OUTLINE_LEF))

# Abstract against the final DEF and the interface
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
ABSTRACT_DEF ?= $(BUILD)/6_final.def

check-abstract:
	python3 checks/abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --interface doc/interface.rst

# Every own check, each run even when an earlier one fails
OWN_CHECKS := check-utilization clock-offsets check-clock-slew scan-enable check-scan check-reset-x check-reset-x-netlist check-power

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: PASS"

.PHONY: check-utilization check-abstract own-checks

include tools/own_checks.mk
