# Own checks that run the simulator and the router

SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_MODEL := tb/models/sg13g2_slgcp_1.v

# Four-state reset check on the RTL
RESET_X_DIR = $(CHECKS_DIR)/reset_x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RTL) $(GATE_MODEL) $(SRAM_MODELS) tb/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@echo "reset x: $(SIM) sim, four states, $(words $(RTL)) RTL files"
	@$(SIM) sim -f $(RESET_X_DIR)/files.f -DFUNCTIONAL --top reset_x_tb --seed 1 > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(reset x|PASS|FAIL)' $(RESET_X_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset x' $(RESET_X_DIR)/run.log; then \
	    grep -q "^FAIL" $(RESET_X_DIR)/run.log || tail -5 $(RESET_X_DIR)/run.log; echo "FAIL reset x: simulator exit $$status, see $(RESET_X_DIR)/run.log"; exit 1; fi

.PHONY: check-reset-x

# Latest layout database and the netlist written from it
LAYOUT_STAGES := 6_final 5_route 4_cts 3_place
LATEST_DB = $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).odb)))
SCAN_DIR = $(CHECKS_DIR)/scan
TYPICAL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHAIN_LIST ?= $(BUILD)/3_scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/chest.v

# Scan shift through every chain of the latest netlist
check-scan:
	@mkdir -p $(SCAN_DIR)
	@test -n "$(LATEST_DB)" || { echo "FAIL scan: no layout database in $(BUILD)"; exit 1; }
	@test -f $(CHAIN_LIST) || { echo "FAIL scan: no chain list $(CHAIN_LIST)"; exit 1; }
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_DIR)/chest.v" ]; then \
	  LAYOUT_DB=$(LATEST_DB) NETLIST=$(SCAN_DIR)/chest.v $(PNR) -exit -no_init checks/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; echo "FAIL scan: no netlist from $(LATEST_DB)"; exit 1; }; \
	  grep '^netlist:' $(SCAN_DIR)/netlist.log; fi
	@python3 checks/cell_models.py $(TYPICAL_LIB) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v || { echo "FAIL scan: no cell models"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_flush_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan: $(SIM) sim of $(SCAN_NETLIST) with chains from $(CHAIN_LIST)"
	@$(SIM) sim -f $(SCAN_DIR)/files.f -DFUNCTIONAL --top scan_flush_tb --seed 1 +chains=$(CHAIN_LIST) > $(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(scan|PASS|FAIL)' $(SCAN_DIR)/run.log | grep -v '^scan: cycle'; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS scan' $(SCAN_DIR)/run.log; then \
	    grep -q "^FAIL" $(SCAN_DIR)/run.log || tail -5 $(SCAN_DIR)/run.log; echo "FAIL scan: simulator exit $$status, see $(SCAN_DIR)/run.log"; exit 1; fi

.PHONY: check-scan
