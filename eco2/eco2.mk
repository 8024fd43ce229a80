# Functional ECO 2: the solve's scale step at a reference shift, on the routed database of ECO 1
# Its sources are ECO 1's patched copy with the patches of this folder applied on top, in a copy
# of their own, so that ECO 1's copy stays as it is.

ECO2_BUILD ?= build/chest_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_CONFIG := signoff/chest_eco2.toml
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))
ECO2_SDC := $(FUNC_SDC) constraints/scale_step.sdc

# Copy ECO 1's patched sources and the schedule generator, and apply every patch of ECO 2
$(ECO2_SRC)/done: $(ECO_SRC)/done $(call content_of,$(ECO2_PATCHES) $(wildcard scripts/*.py))
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO2_SRC)/
	@cp -r scripts $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@python3 $(ECO2_SRC)/scripts/gen_schedule.py --lanes 2 3 --check $(ECO2_SRC)/rtl/chest_schedule_pkg.sv > $(ECO2_SRC)/schedule.log || \
	  { tail -n 3 $(ECO2_SRC)/schedule.log; echo "eco2: the patched schedule package is not the patched generator's output"; exit 1; }
	@touch $@

eco2-src: $(ECO2_SRC)/done

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco2-synth: $(ECO2_SRC)/done
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" synth

.PHONY: eco2-src eco2-synth

# Gate changes from ECO 1's routed netlist and the patched RTL's synthesis
# The script is kept in the repository, so a rebuild applies exactly the reviewed changes.
ECO2_GATES := eco2/eco2_gates.tcl

eco2-gates: $(ECO_BUILD)/6_final.v
	$(MAKE) --no-print-directory eco2-synth
	python3 eco2/patch_gates.py --lib $(ECO_LIBERTY) --old $(ECO_BUILD)/6_final.v --new $(ECO2_BUILD)/synth.v \
	  --out $(ECO2_BUILD)/gates.json --tcl $(ECO2_GATES)

# Frozen-placement exceptions of the sign-off configuration, from the gate script and the repair's list
eco2-frozen: $(ECO2_BUILD)/6_final.def
	python3 eco2/frozen_except.py --gates $(ECO2_GATES) --changes $(ECO2_BUILD)/6_eco_repair_cells.txt \
	  --start-def $(ECO_BUILD)/6_final.def --config $(ECO2_CONFIG)

.PHONY: eco2-gates eco2-frozen

# Layout change on ECO 1's routed database
# Its rules stand only beside the release build, as those of ECO 1 do.
ifeq ($(BUILD),build/$(TOP))
ECO2_ENV = BUILD=$(ECO2_BUILD) START=$(ECO_BUILD) SDC="$(ECO2_SDC)" ECO_GATES=$(ECO2_GATES) ROUTE_HOOKS=$(ROUTE_HOOKS)

$(ECO2_BUILD)/6_eco_route.odb: $(ECO_BUILD)/6_final.odb $(call content_of,flow/eco.tcl $(ECO2_GATES) $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@mkdir -p $(ECO2_BUILD)
	@echo "layout: flow/eco.tcl -> $(ECO2_BUILD)/6_eco_route.odb"
	@$(ECO2_ENV) $(PNR) -exit -no_init flow/eco.tcl > $(ECO2_BUILD)/6_eco.log 2>&1 || \
	  { tail -n 30 $(ECO2_BUILD)/6_eco.log; echo "layout: eco failed, see $(ECO2_BUILD)/6_eco.log"; exit 1; }
	@grep -E '^(eco|stage):' $(ECO2_BUILD)/6_eco.log || true

$(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/6_final.spef &: \
    $(ECO2_BUILD)/6_eco_route.odb $(call content_of,flow/eco_repair.tcl $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@echo "layout: flow/eco_repair.tcl -> $(ECO2_BUILD)/6_final.odb"
	@$(ECO2_ENV) $(PNR) -exit -no_init flow/eco_repair.tcl > $(ECO2_BUILD)/6_eco_repair.log 2>&1 || \
	  { tail -n 30 $(ECO2_BUILD)/6_eco_repair.log; echo "layout: eco repair failed, see $(ECO2_BUILD)/6_eco_repair.log"; exit 1; }
	@grep -E '^(eco|stage):|^(worst slack|tns)' $(ECO2_BUILD)/6_eco_repair.log || true

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final.def $(call content_of,flow/stream.py)
	BUILD=$(ECO2_BUILD) $(KLAYOUT) -b -r flow/stream.py > $(ECO2_BUILD)/6_final_gds.log 2>&1 || \
	  { tail -n 20 $(ECO2_BUILD)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(ECO2_BUILD)/6_final_gds.log

# The ECO keeps every register and chain, so the release's chain list holds
$(ECO2_BUILD)/3_scan_chains.txt: $(BUILD)/3_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco2: eco2-synth $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/3_scan_chains.txt

# Hand-off views of the ECO 2 layout, release 1.2
ECO2_RUN ?= $(notdir $(ECO2_BUILD))

eco2-handoff: $(ECO2_BUILD)/3_scan_chains.txt
	$(MAKE) --no-print-directory views BUILD=$(ECO2_BUILD) HANDOFF_RUN=$(ECO2_RUN) \
	  RTL="$(ECO2_RTL)" TB_DIR=$(ECO2_SRC)/tb HANDOFF_EXTRA_SDC=constraints/scale_step.sdc

# Picture of the ECO 2 layout
eco2-picture: $(ECO2_BUILD)/6_final.def flow/picture.tcl
	BUILD=$(ECO2_BUILD) DEF=$(ECO2_BUILD)/6_final.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

.PHONY: eco2 eco2-handoff eco2-picture
endif

# Own checks on the ECO 2 layout, with its patched RTL and bench and the release's scan chains
# and floorplan. No layout stage is named as a prerequisite, so none is built in the ECO's folder.
eco2-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO2_BUILD) CHECKS_DIR=$(ECO2_BUILD)/ownchecks \
	  RTL="$(ECO2_RTL)" TB_DIR=$(ECO2_SRC)/tb OFFSET_STAGE=6_final OFFSET_DB= \
	  CHAIN_LIST=$(BUILD)/3_scan_chains.txt OUTLINE_FLOORPLAN=$(BUILD)/2_floorplan.def

.PHONY: eco2-own-checks

# Design description, bench, coverage and mutants of the ECO 2 level on its patched RTL
eco2-test: $(ECO2_SRC)/done
	signoff run -j $(THREADS) $(ECO2_CONFIG) -D build=$(ECO2_BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(ECO2_BUILD)/signoff-test

.PHONY: eco2-test
