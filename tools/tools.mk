# Tools of the chest flow

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 4

# Router's own steps, sourced by the route stage
ROUTE_HOOKS := tools/route_hooks.tcl

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_DIR := $(BUILD)/synthesis
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) $(CROSSING_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/synth.done: $(call content_of,$(SYNTH_INPUTS))
	@echo "synthesis: $(words $(RTL)) RTL files, constraints $(FUNC_SDC)"
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@TMPDIR=/tmp TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SDC=$(FUNC_SDC) RTL_FILES="$(RTL)" \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^synthesis:" $(SYNTH_DIR)/synth.log | cut -c1-240
	@column -t -s "$$(printf '\t')" $(SYNTH_DIR)/units.tsv
	@cmp -s $(SYNTH_DIR)/synth.v $(BUILD)/synth.v || cp $(SYNTH_DIR)/synth.v $(BUILD)/synth.v
	@touch $@

# Equivalence of a netlist with the RTL, scan outputs left out of both
# eqcheck refuses paths through a link, so the job runs in the real folder behind the build link
EQUIV_NETLIST ?= $(BUILD)/synth.v
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence

equivalence: $(BUILD)/synth.done $(EQUIV_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against $(words $(RTL)) RTL files"
	@test -d "$(dir $(EQUIV_DIR))" && rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 tools/without_port.py $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/in/net.v
	@cp $(SLOW_LIB) $(EQUIV_DIR)/in/stdcell.lib
	@cp $(SRAM_SLOW_LIB) $(EQUIV_DIR)/in/sram.lib
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@cp tools/eqcheck.yaml $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(EQUIV_DIR)/run.log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1; fi
	@echo "equivalence: PASS"

.PHONY: equivalence
