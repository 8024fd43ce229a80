# Functional ECO 4: the factorization's antenna order, on the routed database of ECO 3
# ECO 3 changed no source, so the sources are ECO 2's patched copy with the patches of this
# folder applied on top, in a copy of their own.

ECO4_BUILD ?= build/chest_eco4
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES := $(sort $(wildcard eco4/*.patch))
ECO4_CONFIG := signoff/chest_eco4.toml
ECO4_RTL = $(sort $(wildcard $(ECO4_SRC)/rtl/*.sv))

# Copy ECO 2's patched sources and apply every patch of ECO 4
$(ECO4_SRC)/done: $(ECO2_SRC)/done $(call content_of,$(ECO4_PATCHES))
	@rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/scripts $(ECO4_SRC)/
	@for patch in $(ECO4_PATCHES); do \
	  echo "eco4: applying $$patch"; \
	  patch -s -p1 -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	@python3 $(ECO4_SRC)/scripts/gen_schedule.py --lanes 2 3 --check $(ECO4_SRC)/rtl/chest_schedule_pkg.sv > $(ECO4_SRC)/schedule.log || \
	  { tail -n 3 $(ECO4_SRC)/schedule.log; echo "eco4: the schedule package is not the generator's output"; exit 1; }
	@touch $@

eco4-src: $(ECO4_SRC)/done

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco4-synth: $(ECO4_SRC)/done
	$(MAKE) --no-print-directory BUILD=$(ECO4_BUILD) RTL="$(ECO4_RTL)" synth

# Accuracy report of the patched model against release 1.2's, on both draws
ECO4_ACCURACY_DIR = $(ECO4_BUILD)/accuracy

eco4-accuracy: $(ECO4_SRC)/done
	@mkdir -p $(ECO4_ACCURACY_DIR)
	python3 $(ECO4_SRC)/model/accuracy.py --seeds 1 2 3 4 5 > $(ECO4_ACCURACY_DIR)/release_1.4_seeds_1-5.txt
	python3 $(ECO4_SRC)/model/accuracy.py --seeds 6 7 8 9 10 > $(ECO4_ACCURACY_DIR)/release_1.4_seeds_6-10.txt
	python3 $(ECO4_SRC)/model/accuracy.py --seeds 1 2 3 4 5 --model $(ECO2_SRC)/model/chest_model.py \
	  > $(ECO4_ACCURACY_DIR)/release_1.2_seeds_1-5.txt
	python3 $(ECO4_SRC)/model/accuracy.py --seeds 6 7 8 9 10 --model $(ECO2_SRC)/model/chest_model.py \
	  > $(ECO4_ACCURACY_DIR)/release_1.2_seeds_6-10.txt

.PHONY: eco4-src eco4-synth eco4-accuracy

# Design description, bench, coverage and mutants of the ECO 4 level on its patched RTL
eco4-test: $(ECO4_SRC)/done
	signoff run -j $(THREADS) $(ECO4_CONFIG) -D build=$(ECO4_BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(ECO4_BUILD)/signoff-test

.PHONY: eco4-test

# Gate changes and stages on ECO 3's routed database
# Their rules stand only beside the release build, as those of the earlier ECOs do.
ECO4_GATES := eco4/eco4_gates.tcl
ECO4_STAGES := eco4/eco4.tcl eco4/eco4_clock_root.tcl eco4/eco4_repair.tcl flow/eco4_parasitics.tcl flow/eco4_extract.tcl

ifeq ($(BUILD),build/$(TOP))
ECO4_ENV = BUILD=$(ECO4_BUILD) START=$(ECO3_BUILD) SDC="$(ECO2_SDC)" ECO_GATES=$(ECO4_GATES) ROUTE_HOOKS=$(ROUTE_HOOKS)

$(ECO4_BUILD)/6_eco_route.odb: $(ECO3_BUILD)/6_final.odb $(call content_of,$(ECO4_GATES) $(ECO4_STAGES) $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@mkdir -p $(ECO4_BUILD)
	@echo "layout: eco4/eco4.tcl -> $(ECO4_BUILD)/6_eco_route.odb"
	@$(ECO4_ENV) $(PNR) -exit -no_init eco4/eco4.tcl > $(ECO4_BUILD)/6_eco.log 2>&1 || \
	  { tail -n 30 $(ECO4_BUILD)/6_eco.log; echo "layout: eco4 failed, see $(ECO4_BUILD)/6_eco.log"; exit 1; }
	@grep -E '^(eco|eco4):' $(ECO4_BUILD)/6_eco.log | grep -v -E ' (CLK|RESET_B) on |^eco4: group [a-z0-9 ]*$$' || true

$(ECO4_BUILD)/6_final.odb $(ECO4_BUILD)/6_final.def $(ECO4_BUILD)/6_final.v $(ECO4_BUILD)/6_final.spef &: \
    $(ECO4_BUILD)/6_eco_route.odb $(call content_of,$(ECO4_STAGES) $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@echo "layout: eco4/eco4_repair.tcl -> $(ECO4_BUILD)/6_final.odb"
	@$(ECO4_ENV) $(PNR) -exit -no_init eco4/eco4_repair.tcl > $(ECO4_BUILD)/6_eco_repair.log 2>&1 || \
	  { tail -n 30 $(ECO4_BUILD)/6_eco_repair.log; echo "layout: eco4 repair failed, see $(ECO4_BUILD)/6_eco_repair.log"; exit 1; }
	@grep -E '^(eco|eco4|stage):|^(worst slack|tns)' $(ECO4_BUILD)/6_eco_repair.log || true

$(ECO4_BUILD)/6_final.gds: $(ECO4_BUILD)/6_final.def $(call content_of,flow/stream.py)
	BUILD=$(ECO4_BUILD) $(KLAYOUT) -b -r flow/stream.py > $(ECO4_BUILD)/6_final_gds.log 2>&1 || \
	  { tail -n 20 $(ECO4_BUILD)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(ECO4_BUILD)/6_final_gds.log

# The ECO adds six flops to one chain, so the chain list is traced from the final netlist
$(ECO4_BUILD)/3_scan_chains.txt: $(ECO4_BUILD)/6_final.v $(BUILD)/3_scan_chains.txt eco4/scan_chains.py
	python3 eco4/scan_chains.py $(ECO4_BUILD)/6_final.v --clocks $(BUILD)/3_scan_chains.txt --out $@

# Frozen-placement exceptions of the sign-off configuration, from the layouts and the ECO's lists
# A rebuild compares its layout with the committed list, and eco4-frozen writes the list anew.
ECO4_FROZEN_EXCEPT = python3 eco4/frozen_except.py --start-def $(ECO3_BUILD)/6_final.def --final-def $(ECO4_BUILD)/6_final.def \
  --added $(ECO4_BUILD)/eco4_added_cells.txt --changes $(ECO4_BUILD)/6_eco_repair_cells.txt \
  --clock $(ECO4_BUILD)/eco4_clock_cells.txt --config $(ECO4_CONFIG)

$(ECO4_BUILD)/frozen_check.log: $(ECO4_BUILD)/6_final.def $(ECO4_CONFIG) eco4/frozen_except.py
	$(ECO4_FROZEN_EXCEPT) --check > $@.tmp 2>&1; status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

eco4-frozen: $(ECO4_BUILD)/6_final.def
	$(ECO4_FROZEN_EXCEPT)

# Constant pins of the layout, for the tie check
$(ECO4_BUILD)/eco4_tie_pins.tsv: $(ECO4_BUILD)/6_final.odb $(ECO3_BUILD)/eco3_tie_pins.tsv eco4/tie_pins.py
	python3 eco4/tie_pins.py --start $(ECO3_BUILD)/eco3_tie_pins.tsv --changes $(ECO4_BUILD)/eco4_tie_changes.txt --out $@

eco4: eco4-synth $(ECO4_BUILD)/6_final.odb $(ECO4_BUILD)/6_final.gds $(ECO4_BUILD)/3_scan_chains.txt \
  $(ECO4_BUILD)/frozen_check.log $(ECO4_BUILD)/eco4_tie_pins.tsv

# Hand-off views of the ECO 4 layout, release 1.4
ECO4_RUN ?= $(notdir $(ECO4_BUILD))

eco4-handoff: $(ECO4_BUILD)/3_scan_chains.txt
	$(MAKE) --no-print-directory views BUILD=$(ECO4_BUILD) HANDOFF_RUN=$(ECO4_RUN) \
	  RTL="$(ECO4_RTL)" TB_DIR=$(ECO4_SRC)/tb HANDOFF_EXTRA_SDC=constraints/scale_step.sdc

# Picture of the layout, and of the ECO's cells before routing
eco4-picture: $(ECO4_BUILD)/6_final.def flow/picture.tcl
	BUILD=$(ECO4_BUILD) DEF=$(ECO4_BUILD)/6_final.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

ECO4_REGION ?= 1000 300 2150 900

eco4-region-picture: $(ECO4_BUILD)/6_eco_route.odb flow/eco_region.tcl
	BUILD=$(ECO4_BUILD) DEF=$(ECO4_BUILD)/6_eco_place.def IMAGE=runs/eco4_region.png CELLS='*eco4_*' \
	  AREA="$(ECO4_REGION)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/eco_region.tcl

# Picture of the core clock's routes from the port through the repeater to the tree's first branch
eco4-clock-picture: $(ECO4_BUILD)/6_final.def flow/net_picture.tcl
	BUILD=$(ECO4_BUILD) DEF=$(ECO4_BUILD)/6_final.def IMAGE=runs/eco4_clock_root.png \
	  NETS="core_clk eco4_clock_root_net clknet_0_core_clk" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/net_picture.tcl

.PHONY: eco4 eco4-frozen eco4-handoff eco4-picture eco4-region-picture eco4-clock-picture
endif

# Own checks on the ECO 4 layout, with its patched RTL and bench, its traced chains and the
# release's floorplan, and the tie check against ECO 3's constant pins and the pins ECO 4 moved
eco4-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO4_BUILD) CHECKS_DIR=$(ECO4_BUILD)/ownchecks \
	  RTL="$(ECO4_RTL)" TB_DIR=$(ECO4_SRC)/tb OFFSET_STAGE=6_final OFFSET_DB= \
	  CHAIN_LIST=$(ECO4_BUILD)/3_scan_chains.txt OUTLINE_FLOORPLAN=$(BUILD)/2_floorplan.def || status=1; \
	$(MAKE) --no-print-directory eco4-tie-check || status=1; \
	exit $$status

eco4-tie-check:
	@LAYOUT_DB=$(ECO4_BUILD)/6_final.odb TIE_GROUPS=$(ECO3_BUILD)/eco3_tie_groups.tsv TIE_PINS=$(ECO4_BUILD)/eco4_tie_pins.tsv \
	  $(PNR) -exit -no_init eco3/check_ties.tcl > $(ECO4_BUILD)/ties.log 2>&1; status=$$?; \
	  grep -E '^(ties|PASS|FAIL)' $(ECO4_BUILD)/ties.log | tail -n 20; \
	  grep -q '^PASS ties' $(ECO4_BUILD)/ties.log && [ $$status -eq 0 ]

# Timing correlation of the ECO 4 layout: the stages' reading against sign-off's own
eco4-correlation:
	@mkdir -p $(ECO4_BUILD)/correlation
	BUILD=$(ECO4_BUILD) SDC="$(ECO2_SDC)" ROUTE_HOOKS=$(ROUTE_HOOKS) PARASITICS=eco4 \
	  SPEF_DIR=$(ECO4_BUILD)/correlation/spef DUMP=$(ECO4_BUILD)/correlation/eco4.tsv \
	  $(PNR) -exit -no_init eco4/correlation.tcl > $(ECO4_BUILD)/correlation/dump.log 2>&1
	python3 eco4/correlation.py --candidate $(ECO4_BUILD)/correlation/eco4.tsv \
	  --reference slow=$(ECO4_BUILD)/signoff/timing/func/slow_1p08V_125C/sta.tsv \
	  --reference fast=$(ECO4_BUILD)/signoff/timing/func/fast_1p32V_m40C/sta.tsv

eco4-lock: $(ECO4_SRC)/done
	signoff run -j $(THREADS) $(ECO4_CONFIG) --only lock,design --out $(ECO4_BUILD)/signoff-lock

.PHONY: eco4-own-checks eco4-tie-check eco4-correlation eco4-lock

# Worked cases of the antenna order through the models of releases 1.2 and 1.4
eco4-worked-cases: $(ECO4_SRC)/done
	python3 eco4/worked_cases.py $(ECO4_SRC)/model/chest_model.py --release $(ECO2_SRC)/model/chest_model.py

.PHONY: eco4-worked-cases
