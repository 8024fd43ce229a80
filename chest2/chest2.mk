# Release 2.0: the level chest2, built from the whole sources in chest2/

CHEST2_BUILD ?= build/chest2
CHEST2_CONFIG := signoff/chest2.toml
CHEST2_RTL := $(sort $(wildcard chest2/rtl/*.sv))
CHEST2_VECTORS := $(sort $(wildcard chest2/tests/cases/*.hex))

# Vectors and schedule against their generators
# The generator writes into a scratch folder, and the committed vectors must equal its output.
chest2-vectors:
	@rm -rf $(CHEST2_BUILD)/vectors && mkdir -p $(CHEST2_BUILD)/vectors
	python3 chest2/tests/gen_cases.py --out $(CHEST2_BUILD)/vectors > $(CHEST2_BUILD)/vectors.log
	@tail -n 2 $(CHEST2_BUILD)/vectors.log
	@diff -r $(CHEST2_BUILD)/vectors chest2/tests/cases > /dev/null || \
	  { echo "chest2: the committed vectors are not the generator's output"; exit 1; }
	@python3 chest2/scripts/gen_schedule.py --lanes 2 3 --check chest2/rtl/chest_schedule_pkg.sv > $(CHEST2_BUILD)/schedule.log || \
	  { tail -n 3 $(CHEST2_BUILD)/schedule.log; echo "chest2: the schedule package is not the generator's output"; exit 1; }
	@echo "chest2: vectors and schedule equal their generators' output"

# Design description, bench, coverage and mutants on the chest2 RTL
chest2-test:
	signoff run -j $(THREADS) $(CHEST2_CONFIG) -D build=$(CHEST2_BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(CHEST2_BUILD)/signoff-test

.PHONY: chest2-vectors chest2-test

# Block completion with auto_pass = 1 while a requested pass is pending, run alone
# COMPLETION_RTL can name another RTL folder, such as release 1.4.1's, which gives a second pass.
COMPLETION_RTL ?= chest2/rtl

chest2-completion:
	@$(MAKE) --no-print-directory bench-run BENCH_RTL_DIR=$(COMPLETION_RTL) BENCH_TEST=completion TB_DIR=chest2/tb \
	  BENCH_RUN_DIR=$(CHEST2_BUILD)/completion

# The completion run on release 1.4.1's RTL, which must fail with a second pass
# Release 1.4.1's RTL is rtl/ with the patches of ECOs 1, 2 and 4, which the make rules of
# its own commit apply in a copy of that commit's tree.
RELEASE_141_COMMIT := 02b9f59
RELEASE_141_TREE := $(CHEST2_BUILD)/release-1.4.1

chest2-completion-check:
	@rm -rf $(RELEASE_141_TREE) && mkdir -p $(RELEASE_141_TREE)
	@git archive $(RELEASE_141_COMMIT) | tar -x -C $(RELEASE_141_TREE)
	@$(MAKE) --no-print-directory -C $(RELEASE_141_TREE) eco4-src > $(RELEASE_141_TREE)/src.log 2>&1 || \
	  { tail -n 5 $(RELEASE_141_TREE)/src.log; echo "FAIL completion: no RTL of release 1.4.1"; exit 1; }
	@echo "completion: release 1.4.1's RTL in $(RELEASE_141_TREE)/build/chest_eco4/src/rtl (commit $(RELEASE_141_COMMIT))"
	@$(MAKE) --no-print-directory chest2-completion
	@$(MAKE) --no-print-directory chest2-completion COMPLETION_RTL=$(RELEASE_141_TREE)/build/chest_eco4/src/rtl \
	  > $(RELEASE_141_TREE)/completion.log 2>&1; status=$$?; \
	  grep -E '^(ERROR .*(det_pass_done|_count)|FAIL|PASS)' $(RELEASE_141_TREE)/completion.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'pass_count 2, expected 1' $(RELEASE_141_TREE)/completion.log; then \
	    echo "FAIL completion: release 1.4.1's RTL does not show the second pass"; exit 1; fi
	@echo "PASS completion: one pass on chest2/rtl, a second pass on release 1.4.1's RTL"

.PHONY: chest2-completion chest2-completion-check

# Hand-written mutants of the antenna sort
# Each mutant is built in its own copy of the RTL under /tmp, and every one must fail a bench run.
chest2-sort-mutants:
	python3 chest2/tests/sort_mutants.py --threads $(THREADS)

.PHONY: chest2-sort-mutants

# Layout of chest2
# The release flow's stages run on the chest2 RTL in a build folder of their own, with the
# scale step's constraints of chest2 and the settings of chest2/settings.tcl.
CHEST2_SDC := constraints/func.sdc chest2/constraints/scale_step.sdc
CHEST2_MAKE = $(MAKE) --no-print-directory BUILD=$(CHEST2_BUILD) RTL="$(CHEST2_RTL)" SDC="$(CHEST2_SDC)" \
  FLOW_SETTINGS=chest2/settings.tcl FLOW_INPUTS=chest2/pins.tsv

chest2-synth:
	$(CHEST2_MAKE) synth

chest2-place:
	$(CHEST2_MAKE) synth place

chest2-global-route:
	$(CHEST2_MAKE) synth global-route

chest2:
	$(CHEST2_MAKE) synth final

.PHONY: chest2-synth chest2-place chest2-global-route chest2

# Scan chains traced from the final netlist
$(CHEST2_BUILD)/6_final_chains.txt: $(CHEST2_BUILD)/6_final.v $(CHEST2_BUILD)/3_scan_chains.txt eco4/scan_chains.py
	python3 eco4/scan_chains.py $(CHEST2_BUILD)/6_final.v --clocks $(CHEST2_BUILD)/3_scan_chains.txt --out $@

# Own checks on the chest2 layout, with its RTL and bench, the chains traced from its final
# netlist, and the tie check against the constant pins and groups of its placement stage
chest2-own-checks: $(CHEST2_BUILD)/6_final_chains.txt
	@status=0; \
	$(CHEST2_MAKE) own-checks CHECKS_DIR=$(CHEST2_BUILD)/ownchecks TB_DIR=chest2/tb OFFSET_STAGE=6_final OFFSET_DB= \
	  CHAIN_LIST=$(CHEST2_BUILD)/6_final_chains.txt || status=1; \
	$(MAKE) --no-print-directory chest2-crossing-x || status=1; \
	$(MAKE) --no-print-directory chest2-tie-check || status=1; \
	exit $$status

# Resets asserted at the edges where a word crosses between the clocks, in four states
chest2-crossing-x:
	$(CHEST2_MAKE) check-crossing-x CHECKS_DIR=$(CHEST2_BUILD)/ownchecks TB_DIR=chest2/tb

chest2-tie-check:
	@LAYOUT_DB=$(CHEST2_BUILD)/6_final.odb TIE_GROUPS=$(CHEST2_BUILD)/3_tie_groups.tsv TIE_PINS=$(CHEST2_BUILD)/3_tie_pins.tsv \
	  $(PNR) -exit -no_init eco3/check_ties.tcl > $(CHEST2_BUILD)/ties.log 2>&1; status=$$?; \
	  grep -E '^(ties|PASS|FAIL)' $(CHEST2_BUILD)/ties.log | tail -n 20; \
	  grep -q '^PASS ties' $(CHEST2_BUILD)/ties.log && [ $$status -eq 0 ]

# Sign-off of chest2 against release 1.0's final layout, whose ports, pins, pin order and
# outline releases 1.1 to 1.4.1 keep
chest2-signoff:
	signoff run $(SIGNOFF_FLAGS) $(CHEST2_CONFIG) -D build=$(CHEST2_BUILD) -D released=$(BUILD) \
	  --out $(CHEST2_BUILD)/signoff

.PHONY: chest2-own-checks chest2-crossing-x chest2-tie-check chest2-signoff

# Timing correlation of the chest2 layout against sign-off's own reports
# The stage's last reading (sign-off's extraction, as the route stage reads it) and the
# repair's working view (the router's extraction at nominal capacitance) are each compared
# with sign-off on the 100 worst setup and recovery ends at slow and hold and removal ends at
# fast, in both modes.
CHEST2_CORRELATION = $(CHEST2_BUILD)/correlation

chest2-correlation:
	@mkdir -p $(CHEST2_CORRELATION)
	@status=0; \
	for mode in func shift; do \
	  sdc="$(CHEST2_SDC)"; [ $$mode = shift ] && sdc=chest2/constraints/shift.sdc; \
	  for view in eco4 eco4_repair; do \
	    BUILD=$(CHEST2_BUILD) SDC="$$sdc" FLOW_SETTINGS=chest2/settings.tcl ROUTE_HOOKS=$(ROUTE_HOOKS) PARASITICS=$$view \
	      SPEF_DIR=$(CHEST2_CORRELATION)/spef DUMP=$(CHEST2_CORRELATION)/$$mode-$$view.tsv \
	      $(PNR) -exit -no_init eco4/correlation.tcl > $(CHEST2_CORRELATION)/$$mode-$$view.log 2>&1 || \
	      { echo "correlation: $$mode $$view dump failed, see $(CHEST2_CORRELATION)/$$mode-$$view.log"; status=1; continue; }; \
	    echo "correlation: $$mode mode, $$view view"; \
	    python3 eco4/correlation.py --candidate $(CHEST2_CORRELATION)/$$mode-$$view.tsv \
	      --reference slow=$(CHEST2_BUILD)/signoff/timing/$$mode/slow_1p08V_125C/sta.tsv \
	      --reference fast=$(CHEST2_BUILD)/signoff/timing/$$mode/fast_1p32V_m40C/sta.tsv || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: chest2-correlation

# Flow through placement of chest2 with its early sign-off, placed checks and equivalence
chest2-ci-flow:
	$(CHEST2_MAKE) ci-flow CONFIG=$(CHEST2_CONFIG)

# Floorplan and scan check of the chest2 placement, with its settings and pin table
chest2-check:
	$(CHEST2_MAKE) check-floorplan

.PHONY: chest2-ci-flow chest2-check

# Hand-off views of the chest2 layout, release 2.0
CHEST2_RUN ?= $(notdir $(CHEST2_BUILD))

chest2-handoff:
	$(CHEST2_MAKE) views HANDOFF_RUN=$(CHEST2_RUN) TB_DIR=chest2/tb HANDOFF_EXTRA_SDC=chest2/constraints/scale_step.sdc \
	  HANDOFF_SHIFT_SDC=chest2/constraints/shift.sdc

.PHONY: chest2-handoff

# Picture of the chest2 layout in the README
chest2-picture:
	@test -f $(CHEST2_BUILD)/6_final.def || { echo "picture: no $(CHEST2_BUILD)/6_final.def, make chest2 writes it"; exit 1; }
	BUILD=$(CHEST2_BUILD) FLOW_SETTINGS=chest2/settings.tcl DEF=$(CHEST2_BUILD)/6_final.def IMAGE=doc/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/picture.tcl

.PHONY: chest2-picture
