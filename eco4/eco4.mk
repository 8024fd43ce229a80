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
