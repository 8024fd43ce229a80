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
