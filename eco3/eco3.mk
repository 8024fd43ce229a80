# ECO 3: shared ties and area recovery on the routed database of ECO 2
# The RTL, bench and vectors are those of ECO 2, so the level takes ECO 2's patched sources
# and synthesis as they are.

ECO3_BUILD ?= build/chest_eco3
ECO3_CONFIG := signoff/chest_eco3.toml
ECO3_SCRIPTS := eco3/eco3.tcl eco3/dump.tcl eco3/tie_groups.py eco3/select_buffers.py
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
COUNT_LEF := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Layout change on ECO 2's routed database
# Its rules stand only beside the release build, as those of ECO 1 and ECO 2 do.
ifeq ($(BUILD),build/$(TOP))
ECO3_ENV = BUILD=$(ECO3_BUILD) START=$(ECO2_BUILD) SDC="$(ECO2_SDC)" ROUTE_HOOKS=$(ROUTE_HOOKS)

$(ECO3_BUILD)/6_eco_route.odb: $(ECO2_BUILD)/6_final.odb $(call content_of,$(ECO3_SCRIPTS) $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@mkdir -p $(ECO3_BUILD)
	@echo "layout: eco3/eco3.tcl -> $(ECO3_BUILD)/6_eco_route.odb"
	@$(ECO3_ENV) $(PNR) -exit -no_init eco3/eco3.tcl > $(ECO3_BUILD)/6_eco.log 2>&1 || \
	  { tail -n 30 $(ECO3_BUILD)/6_eco.log; echo "layout: eco3 failed, see $(ECO3_BUILD)/6_eco.log"; exit 1; }
	@grep -E '^(eco3|tie groups|select buffers):' $(ECO3_BUILD)/6_eco.log | grep -v 'remove_buffers left' || true

$(ECO3_BUILD)/6_final.odb $(ECO3_BUILD)/6_final.def $(ECO3_BUILD)/6_final.v $(ECO3_BUILD)/6_final.spef &: \
    $(ECO3_BUILD)/6_eco_route.odb $(call content_of,flow/eco_repair.tcl $(ECO2_SDC) $(BACKEND_COMMON) $(ROUTE_HOOKS))
	@echo "layout: flow/eco_repair.tcl -> $(ECO3_BUILD)/6_final.odb"
	@$(ECO3_ENV) $(PNR) -exit -no_init flow/eco_repair.tcl > $(ECO3_BUILD)/6_eco_repair.log 2>&1 || \
	  { tail -n 30 $(ECO3_BUILD)/6_eco_repair.log; echo "layout: eco3 repair failed, see $(ECO3_BUILD)/6_eco_repair.log"; exit 1; }
	@grep -E '^(eco|stage):|^(worst slack|tns)' $(ECO3_BUILD)/6_eco_repair.log || true

$(ECO3_BUILD)/6_final.gds: $(ECO3_BUILD)/6_final.def $(call content_of,flow/stream.py)
	BUILD=$(ECO3_BUILD) $(KLAYOUT) -b -r flow/stream.py > $(ECO3_BUILD)/6_final_gds.log 2>&1 || \
	  { tail -n 20 $(ECO3_BUILD)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(ECO3_BUILD)/6_final_gds.log

# The ECO keeps every register and chain, so the release's chain list holds
$(ECO3_BUILD)/3_scan_chains.txt: $(BUILD)/3_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Cells and area by class, before and after
$(ECO3_BUILD)/cells.csv: $(ECO3_BUILD)/6_final.def eco3/count_cells.py
	python3 eco3/count_cells.py --def $(ECO2_BUILD)/6_final.def $(addprefix --lef ,$(COUNT_LEF)) --csv $(ECO3_BUILD)/cells_start.csv
	python3 eco3/count_cells.py --def $(ECO3_BUILD)/6_final.def $(addprefix --lef ,$(COUNT_LEF)) --csv $@

# Frozen-placement exceptions of the sign-off configuration, from the layouts and the ECO's lists
# A rebuild compares its layout with the committed list, and eco3-frozen writes the list anew.
FROZEN_EXCEPT = python3 eco3/frozen_except.py --start-def $(ECO2_BUILD)/6_final.def --final-def $(ECO3_BUILD)/6_final.def \
  --removed $(ECO3_BUILD)/eco3_removed_cells.txt --changes $(ECO3_BUILD)/6_eco_repair_cells.txt --config $(ECO3_CONFIG)

$(ECO3_BUILD)/frozen_check.log: $(ECO3_BUILD)/6_final.def $(ECO3_CONFIG) eco3/frozen_except.py
	$(FROZEN_EXCEPT) --check > $@.tmp 2>&1; status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

eco3-frozen: $(ECO3_BUILD)/6_final.def
	$(FROZEN_EXCEPT)

eco3: $(ECO3_BUILD)/6_final.odb $(ECO3_BUILD)/6_final.gds $(ECO3_BUILD)/3_scan_chains.txt $(ECO3_BUILD)/cells.csv \
  $(ECO3_BUILD)/frozen_check.log

# Hand-off views of the ECO 3 layout, release 1.3
ECO3_RUN ?= $(notdir $(ECO3_BUILD))

eco3-handoff: $(ECO3_BUILD)/3_scan_chains.txt
	$(MAKE) --no-print-directory views BUILD=$(ECO3_BUILD) HANDOFF_RUN=$(ECO3_RUN) \
	  RTL="$(ECO2_RTL)" TB_DIR=$(ECO2_SRC)/tb HANDOFF_EXTRA_SDC=constraints/scale_step.sdc

# Picture of the ECO 3 layout
eco3-picture: $(ECO3_BUILD)/6_final.def flow/picture.tcl
	BUILD=$(ECO3_BUILD) DEF=$(ECO3_BUILD)/6_final.def IMAGE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

# Slack through each repair cell of the start database, on sign-off's extraction of it
eco3-slack-table: $(ECO2_BUILD)/6_final.odb
	LAYOUT_DB=$(ECO2_BUILD)/6_final.odb TABLE=runs/eco3_repair_slack.tsv SDC="$(ECO2_SDC)" BUILD=$(ECO3_BUILD) \
	  SPEF_SLOW=$(ECO2_BUILD)/signoff/parasitics/slow_1p08V_125C.spef \
	  SPEF_FAST=$(ECO2_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef \
	  $(PNR) -exit -no_init eco3/repair_slack.tcl > $(ECO3_BUILD)/repair_slack.log 2>&1 || \
	  { tail -n 20 $(ECO3_BUILD)/repair_slack.log; exit 1; }
	@grep '^slack:' $(ECO3_BUILD)/repair_slack.log

# Pictures of one region's ties before and after the ECO (x 2,000 to 2,200 um, y 0 to 150 um)
TIE_REGION := 2000 0 2200 150

eco3-tie-pictures: $(ECO3_BUILD)/6_final.def eco3/tie_region.tcl
	awk -F'\t' 'NR > 2 && $$6 == 0 {print $$1}' $(ECO3_BUILD)/eco3_tie_groups.tsv > $(ECO3_BUILD)/eco3_kept_ties.txt
	DEF=$(ECO2_BUILD)/6_final.def IMAGE=runs/eco3_ties_before.png KEPT=$(ECO3_BUILD)/eco3_kept_ties.txt \
	  REMOVED=$(ECO3_BUILD)/eco3_removed_cells.txt AREA="$(TIE_REGION)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit eco3/tie_region.tcl
	DEF=$(ECO3_BUILD)/6_final.def IMAGE=runs/eco3_ties_after.png KEPT=$(ECO3_BUILD)/eco3_kept_ties.txt \
	  AREA="$(TIE_REGION)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit eco3/tie_region.tcl

.PHONY: eco3 eco3-frozen eco3-handoff eco3-picture eco3-tie-pictures eco3-slack-table
endif

# Ties of the ECO 3 layout against their fanout and the stated reach
eco3-tie-check:
	@LAYOUT_DB=$(ECO3_BUILD)/6_final.odb TIE_GROUPS=$(ECO3_BUILD)/eco3_tie_groups.tsv TIE_PINS=$(ECO3_BUILD)/eco3_tie_pins.tsv \
	  $(PNR) -exit -no_init eco3/check_ties.tcl > $(ECO3_BUILD)/ties.log 2>&1; status=$$?; \
	  grep -E '^(ties|PASS|FAIL)' $(ECO3_BUILD)/ties.log | tail -n 20; \
	  grep -q '^PASS ties' $(ECO3_BUILD)/ties.log && [ $$status -eq 0 ]

# Own checks on the ECO 3 layout, with ECO 2's patched RTL and bench and the release's scan
# chains and floorplan, then the tie check
eco3-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO3_BUILD) CHECKS_DIR=$(ECO3_BUILD)/ownchecks \
	  RTL="$(ECO2_RTL)" TB_DIR=$(ECO2_SRC)/tb OFFSET_STAGE=6_final OFFSET_DB= \
	  CHAIN_LIST=$(BUILD)/3_scan_chains.txt OUTLINE_FLOORPLAN=$(BUILD)/2_floorplan.def || status=1; \
	$(MAKE) --no-print-directory eco3-tie-check || status=1; \
	exit $$status

.PHONY: eco3-tie-check eco3-own-checks

# Lock, configuration and design description of the ECO 3 level, which CI checks
# Without the lock beside the checkout the lock item has nothing to compare, so the design
# check, on ECO 2's patched sources, gives the run something to judge.
eco3-lock: $(ECO2_SRC)/done
	signoff run -j $(THREADS) $(ECO3_CONFIG) --only lock,design --out $(ECO3_BUILD)/signoff-lock

.PHONY: eco3-lock
