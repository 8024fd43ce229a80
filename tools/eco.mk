# Tools of the ECO levels' rules
# The Makefile no longer includes the ECO levels' rules (eco*/eco*.mk and this file); they run
# at commit 167169f, where make signoff rebuilds releases 1.0 to 1.4.1.

# Equivalence of the ECO's final netlist with the patched RTL
# The rule names no layout file as a prerequisite, so it never builds one in the ECO's folder.
ECO_EQUIV_DIR = $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))/equivalence

eco-equivalence:
	@test -f $(ECO_BUILD)/6_final.v && test -d $(ECO_BUILD)/synthesis/stages || \
	  { echo "equivalence: make eco first"; exit 1; }
	@echo "equivalence: $(ECO_BUILD)/6_final.v against the patched RTL"
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(ECO_EQUIV_DIR)/in/findings.txt -o $(ECO_EQUIV_DIR)/in/ref.v $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
	  > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/without_port.py $(ECO_BUILD)/6_final.v scan_out $(ECO_EQUIV_DIR)/in/net.v
	@cp $(SLOW_LIB) $(ECO_EQUIV_DIR)/in/stdcell.lib
	@cp $(SRAM_SLOW_LIB) $(ECO_EQUIV_DIR)/in/sram.lib
	@cp -r $(ECO_BUILD)/synthesis/stages $(ECO_EQUIV_DIR)/in/stages
	@cp tools/eqcheck.yaml $(ECO_EQUIV_DIR)/job.yaml
	@cd $(ECO_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(ECO_EQUIV_DIR)/run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(ECO_EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equivalence: PASS"

.PHONY: eco-equivalence

# Equivalence of ECO 2's final netlist with its patched RTL
ECO2_EQUIV_DIR = $(shell mkdir -p $(ECO2_BUILD) && realpath $(ECO2_BUILD))/equivalence

eco2-equivalence:
	@test -f $(ECO2_BUILD)/6_final.v && test -d $(ECO2_BUILD)/synthesis/stages || \
	  { echo "equivalence: make eco2 first"; exit 1; }
	@echo "equivalence: $(ECO2_BUILD)/6_final.v against the patched RTL of ECO 2"
	@rm -rf $(ECO2_EQUIV_DIR) && mkdir -p $(ECO2_EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(ECO2_EQUIV_DIR)/in/findings.txt -o $(ECO2_EQUIV_DIR)/in/ref.v $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) \
	  > $(ECO2_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO2_EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/without_port.py $(ECO2_BUILD)/6_final.v scan_out $(ECO2_EQUIV_DIR)/in/net.v
	@cp $(SLOW_LIB) $(ECO2_EQUIV_DIR)/in/stdcell.lib
	@cp $(SRAM_SLOW_LIB) $(ECO2_EQUIV_DIR)/in/sram.lib
	@cp -r $(ECO2_BUILD)/synthesis/stages $(ECO2_EQUIV_DIR)/in/stages
	@cp tools/eqcheck.yaml $(ECO2_EQUIV_DIR)/job.yaml
	@cd $(ECO2_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(ECO2_EQUIV_DIR)/run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(ECO2_EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equivalence: PASS"

.PHONY: eco2-equivalence

# Equivalence of the ECO 3 netlist with ECO 2's patched RTL, which ECO 3 does not change
ECO3_EQUIV_DIR = $(shell mkdir -p $(ECO3_BUILD) && realpath $(ECO3_BUILD))/equivalence

eco3-equivalence:
	@test -f $(ECO3_BUILD)/6_final.v && test -d $(ECO2_BUILD)/synthesis/stages || \
	  { echo "equivalence: make eco2 and eco3 first"; exit 1; }
	@echo "equivalence: $(ECO3_BUILD)/6_final.v against the patched RTL of ECO 2"
	@rm -rf $(ECO3_EQUIV_DIR) && mkdir -p $(ECO3_EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(ECO3_EQUIV_DIR)/in/findings.txt -o $(ECO3_EQUIV_DIR)/in/ref.v $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)) \
	  > $(ECO3_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO3_EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/without_port.py $(ECO3_BUILD)/6_final.v scan_out $(ECO3_EQUIV_DIR)/in/net.v
	@cp $(SLOW_LIB) $(ECO3_EQUIV_DIR)/in/stdcell.lib
	@cp $(SRAM_SLOW_LIB) $(ECO3_EQUIV_DIR)/in/sram.lib
	@cp -r $(ECO2_BUILD)/synthesis/stages $(ECO3_EQUIV_DIR)/in/stages
	@cp tools/eqcheck.yaml $(ECO3_EQUIV_DIR)/job.yaml
	@cd $(ECO3_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(ECO3_EQUIV_DIR)/run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(ECO3_EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equivalence: PASS"

.PHONY: eco3-equivalence

# Equivalence of the ECO 4 netlist with its patched RTL
# ECO4_NETLIST can name a development layout's netlist; the synthesis of the patched RTL gives the hints.
ECO4_NETLIST ?= $(ECO4_BUILD)/6_final.v
ECO4_EQUIV_DIR = $(shell mkdir -p $(dir $(ECO4_NETLIST)) && realpath $(dir $(ECO4_NETLIST)))/equivalence

eco4-equivalence:
	@test -f $(ECO4_NETLIST) && test -d $(ECO4_BUILD)/synthesis/stages || \
	  { echo "equivalence: make eco4 first"; exit 1; }
	@echo "equivalence: $(ECO4_NETLIST) against the patched RTL of ECO 4"
	@rm -rf $(ECO4_EQUIV_DIR) && mkdir -p $(ECO4_EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(ECO4_EQUIV_DIR)/in/findings.txt -o $(ECO4_EQUIV_DIR)/in/ref.v $(sort $(wildcard $(ECO4_SRC)/rtl/*.sv)) \
	  > $(ECO4_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO4_EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/without_port.py $(ECO4_NETLIST) scan_out $(ECO4_EQUIV_DIR)/in/net.v
	@cp $(SLOW_LIB) $(ECO4_EQUIV_DIR)/in/stdcell.lib
	@cp $(SRAM_SLOW_LIB) $(ECO4_EQUIV_DIR)/in/sram.lib
	@cp -r $(ECO4_BUILD)/synthesis/stages $(ECO4_EQUIV_DIR)/in/stages
	@cp tools/eqcheck.yaml $(ECO4_EQUIV_DIR)/job.yaml
	@cd $(ECO4_EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(ECO4_EQUIV_DIR)/run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(ECO4_EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equivalence: PASS"

.PHONY: eco4-equivalence

# Worked cases of ECO 2's scale step, with the reciprocal unit simulated through the simulator's
# Verilator interface
eco2-worked-cases:
	@$(MAKE) --no-print-directory eco2-src
	python3 eco2/worked_cases.py $(ECO2_SRC)/model/chest_model.py --release $(ECO_SRC)/model/chest_model.py \
	  --package $(ECO2_SRC)/rtl/chest_arith_pkg.sv --rtl $(ECO2_SRC)/rtl --schedule $(ECO2_SRC)/scripts/gen_schedule.py \
	  --verilate "$(SIM) verilate" $(WORKED_CASES_FLAGS)

.PHONY: eco2-worked-cases
