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
