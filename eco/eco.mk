# Functional ECO 1: patched sources, their synthesis and the layout change on the release database

ECO_BUILD ?= build/chest_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/chest_eco1.toml

# Copy the sources and apply every patch of the ECO
$(ECO_SRC)/done: $(call content_of,$(ECO_PATCHES) $(RTL) $(wildcard model/*.py tb/*.sv tests/*.py))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl model tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/done

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco-synth: $(ECO_SRC)/done
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" synth

.PHONY: eco-src eco-synth

# Gate changes from the routed release netlist and the patched RTL's synthesis
# The script is kept in the repository, so a rebuild applies exactly the reviewed changes.
ECO_GATES := eco/eco1_gates.tcl
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-gates: $(BUILD)/6_final.v
	$(MAKE) --no-print-directory eco-synth
	python3 eco/logic_diff.py --lib $(ECO_LIBERTY) --old $(BUILD)/6_final.v --new $(ECO_BUILD)/synth.v \
	  --shift-mux '.*u_lane\.term_(re|im)' --out $(ECO_BUILD)/gates.json --tcl $(ECO_GATES)

# Layout change on the routed release database
# Its rules stand only beside the release build, since the own checks of the ECO layout run
# with the ECO's folder as BUILD.
ifneq ($(BUILD),$(ECO_BUILD))
ECO_ENV = BUILD=$(ECO_BUILD) START=$(BUILD) SDC=$(SDC) ECO_GATES=$(ECO_GATES) ROUTE_HOOKS=$(ROUTE_HOOKS)

$(ECO_BUILD)/6_eco_route.odb: $(BUILD)/6_final.odb $(call content_of,flow/eco.tcl $(ECO_GATES) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@mkdir -p $(ECO_BUILD)
	@echo "layout: flow/eco.tcl -> $(ECO_BUILD)/6_eco_route.odb"
	@$(ECO_ENV) $(PNR) -exit -no_init flow/eco.tcl > $(ECO_BUILD)/6_eco.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/6_eco.log; echo "layout: eco failed, see $(ECO_BUILD)/6_eco.log"; exit 1; }
	@grep -E '^(eco|stage):' $(ECO_BUILD)/6_eco.log || true

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef &: \
    $(ECO_BUILD)/6_eco_route.odb $(call content_of,flow/eco_repair.tcl $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@echo "layout: flow/eco_repair.tcl -> $(ECO_BUILD)/6_final.odb"
	@$(ECO_ENV) $(PNR) -exit -no_init flow/eco_repair.tcl > $(ECO_BUILD)/6_eco_repair.log 2>&1 || \
	  { tail -n 30 $(ECO_BUILD)/6_eco_repair.log; echo "layout: eco repair failed, see $(ECO_BUILD)/6_eco_repair.log"; exit 1; }
	@grep -E '^(eco|stage):|^(worst slack|tns)' $(ECO_BUILD)/6_eco_repair.log || true

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(call content_of,flow/stream.py)
	BUILD=$(ECO_BUILD) $(KLAYOUT) -b -r flow/stream.py > $(ECO_BUILD)/6_final_gds.log 2>&1 || \
	  { tail -n 20 $(ECO_BUILD)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(ECO_BUILD)/6_final_gds.log

# The ECO keeps every register and chain, so the release's chain list holds
$(ECO_BUILD)/3_scan_chains.txt: $(BUILD)/3_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco: eco-synth $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/3_scan_chains.txt

# Hand-off views of the ECO layout
ECO_RUN ?= $(notdir $(ECO_BUILD))

eco-handoff: $(ECO_BUILD)/3_scan_chains.txt
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) HANDOFF_RUN=$(ECO_RUN) \
	  RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" TB_DIR=$(ECO_SRC)/tb

# Picture of the ECO layout
eco-picture: $(ECO_BUILD)/6_final.def flow/picture.tcl
	BUILD=$(ECO_BUILD) DEF=$(ECO_BUILD)/6_final.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

.PHONY: eco-handoff eco-picture
endif

# Own checks on the ECO layout, with the patched RTL and bench and the release's scan chains
# and floorplan. No layout stage is named as a prerequisite, so none is built in the ECO's folder.
eco-own-checks:
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) CHECKS_DIR=$(ECO_BUILD)/ownchecks \
	  RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" TB_DIR=$(ECO_SRC)/tb OFFSET_STAGE=6_final OFFSET_DB= \
	  CHAIN_LIST=$(BUILD)/3_scan_chains.txt OUTLINE_FLOORPLAN=$(BUILD)/2_floorplan.def

.PHONY: eco-gates eco eco-own-checks

# Design description, bench, coverage and mutants of the ECO level on the patched RTL
eco-test: $(ECO_SRC)/done
	signoff run -j $(THREADS) $(ECO_CONFIG) -D build=$(ECO_BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_BUILD)/signoff-test

.PHONY: eco-test
