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
