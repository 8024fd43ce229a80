# Own checks that run the simulator and the router

SRAM_MODEL_DIR := $(KIT)/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TB_DIR ?= tb
GATE_MODEL := tb/models/sg13g2_slgcp_1.v

# Four-state reset check on the RTL
RESET_X_DIR = $(CHECKS_DIR)/reset_x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RTL) $(GATE_MODEL) $(SRAM_MODELS) $(TB_DIR)/reset_x_tb.sv > $(RESET_X_DIR)/files.f
	@echo "reset x: $(SIM) sim, four states, $(words $(RTL)) RTL files"
	@$(SIM) sim -f $(RESET_X_DIR)/files.f -DFUNCTIONAL --top reset_x_tb --seed 1 > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(reset x|PASS|FAIL)' $(RESET_X_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset x' $(RESET_X_DIR)/run.log; then \
	    grep -q "^FAIL" $(RESET_X_DIR)/run.log || tail -5 $(RESET_X_DIR)/run.log; echo "FAIL reset x: simulator exit $$status, see $(RESET_X_DIR)/run.log"; exit 1; fi

.PHONY: check-reset-x

# Four-state check of resets asserted at the edges where a word crosses the clock domains
# CROSSING_X_INJECT picks the forced groups: all, none, or a comma-separated list of
# core_load, ring_copy, ring_hold and core_take.
CROSSING_X_DIR = $(CHECKS_DIR)/crossing_x
CROSSING_X_INJECT ?= all

check-crossing-x:
	@mkdir -p $(CROSSING_X_DIR)
	@printf '%s\n' $(strip $(RTL)) $(GATE_MODEL) $(SRAM_MODELS) $(TB_DIR)/crossing_x_tb.sv > $(CROSSING_X_DIR)/files.f
	@echo "crossing x: $(SIM) sim, four states, $(words $(RTL)) RTL files, injections $(CROSSING_X_INJECT)"
	@$(SIM) sim -f $(CROSSING_X_DIR)/files.f -DFUNCTIONAL --top crossing_x_tb --seed 1 +inject=$(CROSSING_X_INJECT) \
	  > $(CROSSING_X_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(crossing x|PASS|FAIL)' $(CROSSING_X_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS crossing x' $(CROSSING_X_DIR)/run.log; then \
	    grep -q "^FAIL" $(CROSSING_X_DIR)/run.log || tail -5 $(CROSSING_X_DIR)/run.log; \
	    echo "FAIL crossing x: simulator exit $$status, see $(CROSSING_X_DIR)/run.log"; exit 1; fi

.PHONY: check-crossing-x

# Latest layout database, its netlist and the cell models it needs
LAYOUT_STAGES := 6_final 5_route 4_cts 3_place
LATEST_DB = $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage).odb)))
NETLIST_DIR = $(CHECKS_DIR)/netlist
TYPICAL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

NETLIST_DB = $(LATEST_DB)

own-netlist:
	@mkdir -p $(NETLIST_DIR)
	@test -n "$(NETLIST_DB)" && test -f "$(NETLIST_DB)" || { echo "FAIL netlist: no layout database '$(NETLIST_DB)' in $(BUILD)"; exit 1; }
	@LAYOUT_DB=$(NETLIST_DB) NETLIST=$(NETLIST_DIR)/chest.v $(PNR) -exit -no_init checks/netlist.tcl > $(NETLIST_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(NETLIST_DIR)/netlist.log; echo "FAIL netlist: none written from $(NETLIST_DB)"; exit 1; }
	@grep '^netlist:' $(NETLIST_DIR)/netlist.log

# Four-state reset check on the latest netlist, with cells from Liberty
RESET_NETLIST ?= $(NETLIST_DIR)/chest.v
RESET_NETLIST_DIR = $(RESET_X_DIR)/netlist

check-reset-x-netlist: $(if $(filter $(NETLIST_DIR)/chest.v,$(RESET_NETLIST)),own-netlist)
	@mkdir -p $(RESET_NETLIST_DIR)
	@python3 checks/cell_models.py $(TYPICAL_LIB) $(RESET_NETLIST) $(RESET_NETLIST_DIR)/cells.v || { echo "FAIL reset x netlist: no cell models"; exit 1; }
	@printf '%s\n' $(RESET_NETLIST_DIR)/cells.v $(SRAM_MODELS) $(RESET_NETLIST) $(TB_DIR)/reset_x_tb.sv > $(RESET_NETLIST_DIR)/files.f
	@echo "reset x netlist: $(SIM) sim of $(RESET_NETLIST), four states"
	@$(SIM) sim -f $(RESET_NETLIST_DIR)/files.f -DFUNCTIONAL --top reset_x_tb --seed 1 --threads $(THREADS) +chains_stitched \
	  > $(RESET_NETLIST_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(reset x|PASS|FAIL)' $(RESET_NETLIST_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset x' $(RESET_NETLIST_DIR)/run.log; then \
	    grep -q "^FAIL" $(RESET_NETLIST_DIR)/run.log || tail -5 $(RESET_NETLIST_DIR)/run.log; \
	    echo "FAIL reset x netlist: simulator exit $$status, see $(RESET_NETLIST_DIR)/run.log"; exit 1; fi

# Scan shift through every chain of the latest netlist
SCAN_DIR = $(CHECKS_DIR)/scan
CHAIN_LIST ?= $(BUILD)/3_scan_chains.txt
SCAN_NETLIST ?= $(NETLIST_DIR)/chest.v

check-scan: $(if $(filter $(NETLIST_DIR)/chest.v,$(SCAN_NETLIST)),own-netlist)
	@mkdir -p $(SCAN_DIR)
	@test -f $(CHAIN_LIST) || { echo "FAIL scan: no chain list $(CHAIN_LIST)"; exit 1; }
	@python3 checks/cell_models.py $(TYPICAL_LIB) $(SCAN_NETLIST) $(SCAN_DIR)/cells.v || { echo "FAIL scan: no cell models"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) $(TB_DIR)/scan_flush_tb.sv > $(SCAN_DIR)/files.f
	@echo "scan: $(SIM) sim of $(SCAN_NETLIST) with chains from $(CHAIN_LIST)"
	@$(SIM) sim -f $(SCAN_DIR)/files.f -DFUNCTIONAL --top scan_flush_tb --seed 1 +chains=$(CHAIN_LIST) > $(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^(scan|PASS|FAIL)' $(SCAN_DIR)/run.log | grep -v '^scan: cycle'; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS scan' $(SCAN_DIR)/run.log; then \
	    grep -q "^FAIL" $(SCAN_DIR)/run.log || tail -5 $(SCAN_DIR)/run.log; echo "FAIL scan: simulator exit $$status, see $(SCAN_DIR)/run.log"; exit 1; fi

# Standard-cell power in the workload's windows
# The simulator's SAIF counts from time 0 and takes the time before $dumpvars as low
# time, so each window is dumped from its start and then cut by saif_window.py.
POWER_DIR = $(CHECKS_DIR)/power
ACTIVITY_DB ?= $(LATEST_DB)
ACTIVITY_NETLIST = $(POWER_DIR)/netlist/chest.v
POWER_WINDOWS := idle training full
POWER_SCOPE := power_window/bench/dut
PERIOD_NS := 7.14
BENCH_ARGS := +test=workload +period_ns=$(PERIOD_NS)

check-power:
	@mkdir -p $(POWER_DIR)
	@$(MAKE) --no-print-directory own-netlist NETLIST_DB=$(ACTIVITY_DB) NETLIST_DIR=$(POWER_DIR)/netlist
	@echo "power: workload run on the RTL for the window times"
	@printf '%s\n' $(RTL) $(GATE_MODEL) $(SRAM_MODELS) $(TB_DIR)/chest_tb.sv > $(POWER_DIR)/rtl.f
	@$(SIM) sim -f $(POWER_DIR)/rtl.f -DFUNCTIONAL --top chest_tb --seed 1 $(BENCH_ARGS) > $(POWER_DIR)/rtl.log 2>&1 \
	  && grep -q '^BENCH PASS' $(POWER_DIR)/rtl.log || { tail -5 $(POWER_DIR)/rtl.log; echo "FAIL power: workload run failed on the RTL"; exit 1; }
	@grep '^FIGURE .*_ns' $(POWER_DIR)/rtl.log | awk '{print $$2, $$3}' > $(POWER_DIR)/windows.txt
	@cat $(POWER_DIR)/windows.txt | tr '\n' ' '; echo
	@python3 checks/cell_models.py $(TYPICAL_LIB) $(ACTIVITY_NETLIST) $(POWER_DIR)/cells.v || { echo "FAIL power: no cell models"; exit 1; }
	@printf '%s\n' $(POWER_DIR)/cells.v $(SRAM_MODELS) $(ACTIVITY_NETLIST) $(TB_DIR)/chest_tb.sv $(TB_DIR)/power_window.sv > $(POWER_DIR)/netlist.f
	@echo "power: building the workload bench on $(ACTIVITY_NETLIST)"
	@rm -rf $(POWER_DIR)/obj
	@$(SIM) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module power_window -f $(POWER_DIR)/netlist.f -Mdir $(POWER_DIR)/obj -j $(THREADS) -O1 > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/build.log; echo "FAIL power: netlist bench did not build"; exit 1; }
	@for window in $(POWER_WINDOWS); do \
	  from=$$(awk -v name=$${window}_start_ns '$$1 == name {print $$2}' $(POWER_DIR)/windows.txt); \
	  to=$$(awk -v name=$${window}_end_ns '$$1 == name {print $$2}' $(POWER_DIR)/windows.txt); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "FAIL power: the bench printed no $$window window"; exit 1; fi; \
	  echo "power: $$window window $$from to $$to ns on the netlist"; \
	  $(POWER_DIR)/obj/Vpower_window $(BENCH_ARGS) +verilator+rand+reset+2 +window_from_ns=$$from +window_to_ns=$$to \
	    +activity=$(POWER_DIR)/$$window.dump.saif > $(POWER_DIR)/$$window.log 2>&1 || { tail -5 $(POWER_DIR)/$$window.log; echo "FAIL power: $$window run"; exit 1; }; \
	  if grep -q -E '^(ERROR|BENCH FAIL)' $(POWER_DIR)/$$window.log; then \
	    grep -m 3 -E '^(ERROR|BENCH FAIL)' $(POWER_DIR)/$$window.log; echo "FAIL power: bench errors on the netlist in the $$window run"; exit 1; fi; \
	  start=$$(awk -v name=$${window}_start_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_DIR)/$$window.log); \
	  if [ -z "$$start" ] || [ $$(( (start - from) * (start - from) * 10000 )) -gt $$(( (to - from) * (to - from) )) ]; then \
	    echo "FAIL power: the $$window window starts at '$$start' ns on the netlist, more than 1% of the window from $$from ns"; exit 1; fi; \
	  echo "power: $$window window starts at $$start ns on the netlist"; \
	  python3 checks/saif_window.py $(POWER_DIR)/$$window.dump.saif $$from $(POWER_DIR)/$$window.saif || exit 1; \
	done
	@$(MAKE) --no-print-directory power-report

# Power of the windows from their activity files
POWER_ACTIVITY ?= $(foreach window,$(POWER_WINDOWS),$(window) $(POWER_DIR)/$(window).saif)

power-report:
	@test -n "$(LATEST_DB)" || { echo "FAIL power: no layout database in $(BUILD)"; exit 1; }
	@LAYOUT_DB=$(LATEST_DB) SAIF_SCOPE=$(POWER_SCOPE) \
	  CLOCK_TREE_BUILT=$(if $(filter %/3_place.odb,$(LATEST_DB)),0,1) \
	  SPEF=$(firstword $(wildcard $(LATEST_DB:.odb=_typical.spef)) $(wildcard $(LATEST_DB:.odb=.spef))) \
	  WINDOWS="$(POWER_ACTIVITY)" \
	  $(PNR) -exit -no_init checks/power.tcl > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep -E '^(power|Annotated|PASS|FAIL)' $(POWER_DIR)/power.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS power' $(POWER_DIR)/power.log; then \
	    grep -q "^FAIL" $(POWER_DIR)/power.log || tail -5 $(POWER_DIR)/power.log; echo "FAIL power: see $(POWER_DIR)/power.log"; exit 1; fi

# Clock-tree slew at each corner and mode
# The final layout is read with each corner's SPEF as sign-off extracts it, which the finish
# stage writes; without it the check fails. An earlier stage is read with its own SPEF, or
# with wires estimated from the placement.
CLOCK_DIR = $(CHECKS_DIR)/clock_slew
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift
CLOCK_SDC_DIR ?= constraints

check-clock-slew:
	@mkdir -p $(CLOCK_DIR)
	@test -n "$(LATEST_DB)" || { echo "FAIL clock slew: no layout database in $(BUILD)"; exit 1; }
	@rm -f $(CLOCK_DIR)/*.log
	@for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  spef=$(LATEST_DB:.odb=)_$$corner.spef; \
	  if [ ! -f $$spef ] && [ "$(notdir $(LATEST_DB))" = 6_final.odb ]; then \
	    echo "FAIL clock slew $$corner/$$mode: $$spef missing" | tee $(CLOCK_DIR)/$$corner-$$mode.log; echo "exit 1" >> $(CLOCK_DIR)/$$corner-$$mode.log; continue; fi; \
	  [ -f $$spef ] || spef="$(wildcard $(LATEST_DB:.odb=.spef))"; \
	  LAYOUT_DB=$(LATEST_DB) CORNER=$$corner MODE=$$mode SDC_FILE=$(CLOCK_SDC_DIR)/$$mode.sdc \
	    CLOCK_TREE_BUILT=$(if $(filter %/3_place.odb,$(LATEST_DB)),0,1) SPEF=$$spef \
	    $(PNR) -exit -no_init checks/clock_slew.tcl > $(CLOCK_DIR)/$$corner-$$mode.log 2>&1; \
	  echo "exit $$?" >> $(CLOCK_DIR)/$$corner-$$mode.log; \
	  grep -E '^(clock slew|PASS|FAIL|N/A)' $(CLOCK_DIR)/$$corner-$$mode.log | grep -v 'pins,' ; \
	done; done
	@cat $(CLOCK_DIR)/*.log | awk ' \
	  /^exit / { runs++; if ($$2 != 0) failed++ } \
	  /^(PASS|FAIL|N\/A) clock slew/ { verdicts[$$1]++; for (i = 1; i < NF; i++) if ($$i == "worst" && $$(i + 1) + 0 > worst) { worst = $$(i + 1) + 0; where = $$4 } } \
	  END { sub(":", "", where); \
	    if (runs != $(words $(CLOCK_CORNERS)) * $(words $(CLOCK_MODES)) || failed || verdicts["FAIL"] || verdicts["PASS"] + verdicts["N/A"] != runs) { \
	      printf "FAIL clock slew: %d of %d corner and mode runs fail, worst %d ps (%s)\n", failed, runs, worst, where; exit 1 } \
	    if (verdicts["N/A"]) { printf "N/A clock slew: the constraints set no clock-path limit, worst %d ps (%s) in %d runs\n", worst, where, runs; exit 0 } \
	    printf "PASS clock slew: %d corner and mode runs, worst %d ps (%s)\n", runs, worst, where }'

.PHONY: own-netlist check-reset-x-netlist check-scan check-power power-report check-clock-slew

# Scan enable tree at each corner, in the shift constraints
SCAN_ENABLE_DIR = $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_CORNERS := slow typical fast

scan-enable:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@test -n "$(LATEST_DB)" || { echo "FAIL scan enable: no layout database in $(BUILD)"; exit 1; }
	@rm -f $(SCAN_ENABLE_DIR)/*.log
	@for corner in $(SCAN_ENABLE_CORNERS); do \
	  LAYOUT_DB=$(LATEST_DB) CORNER=$$corner SPEF=$(LATEST_DB:.odb=.spef) \
	    $(PNR) -exit -no_init checks/scan_enable.tcl > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep -E '^(scan enable|PASS|FAIL)' $(SCAN_ENABLE_DIR)/$$corner.log | grep -v 'sinks by cell'; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS scan enable $$corner" $(SCAN_ENABLE_DIR)/$$corner.log; then \
	    grep -q "^FAIL" $(SCAN_ENABLE_DIR)/$$corner.log || tail -5 $(SCAN_ENABLE_DIR)/$$corner.log; \
	    echo "FAIL scan enable: $$corner run, see $(SCAN_ENABLE_DIR)/$$corner.log"; exit 1; fi; \
	done

.PHONY: scan-enable

# One run of the top-level bench on the RTL of a folder, built through the simulator's Verilator interface
# The packages are listed first, because the files that import them must follow them. The run's
# lines are shown as they come, and the run fails on an ERROR line, a missing BENCH PASS or a
# non-zero exit, which a failed assertion of the RTL gives.
BENCH_RTL_DIR ?= rtl
BENCH_TEST ?= workload
BENCH_RUN_DIR ?= $(CHECKS_DIR)/bench_$(BENCH_TEST)
BENCH_RTL = $(sort $(wildcard $(BENCH_RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))

bench-run:
	@test -n "$(wildcard $(BENCH_RTL_DIR)/*.sv)" || { echo "FAIL bench $(BENCH_TEST): no RTL in $(BENCH_RTL_DIR)"; exit 1; }
	@rm -rf $(BENCH_RUN_DIR) && mkdir -p $(BENCH_RUN_DIR)
	@printf '%s\n' $(BENCH_RTL) $(GATE_MODEL) $(SRAM_MODELS) $(TB_DIR)/chest_tb.sv > $(BENCH_RUN_DIR)/files.f
	@echo "bench $(BENCH_TEST): $(SIM) verilate, $(words $(BENCH_RTL)) RTL files of $(BENCH_RTL_DIR), bench $(TB_DIR)/chest_tb.sv"
	@$(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal -DFUNCTIONAL --top-module chest_tb \
	  -f $(BENCH_RUN_DIR)/files.f -Mdir $(BENCH_RUN_DIR)/obj -o chest_tb > $(BENCH_RUN_DIR)/build.log 2>&1 \
	  || { tail -5 $(BENCH_RUN_DIR)/build.log; echo "FAIL bench $(BENCH_TEST): the bench did not build"; exit 1; }
	@echo "bench $(BENCH_TEST): running +test=$(BENCH_TEST)"
	@{ stdbuf -oL $(BENCH_RUN_DIR)/obj/chest_tb +test=$(BENCH_TEST); echo "exit $$?"; } 2>&1 | tee $(BENCH_RUN_DIR)/run.log | \
	  grep --line-buffered -E '^(bench|ERROR|BENCH|[0-9]+ errors)' || true
	@status=$$(sed -n 's/^exit //p' $(BENCH_RUN_DIR)/run.log); \
	  if [ "$$status" != 0 ] || grep -q '^ERROR' $(BENCH_RUN_DIR)/run.log || ! grep -q '^BENCH PASS' $(BENCH_RUN_DIR)/run.log; then \
	    grep -q '^ERROR' $(BENCH_RUN_DIR)/run.log || tail -5 $(BENCH_RUN_DIR)/run.log; \
	    echo "FAIL bench $(BENCH_TEST): simulator exit $$status, see $(BENCH_RUN_DIR)/run.log"; exit 1; fi
	@echo "PASS bench $(BENCH_TEST) on $(BENCH_RTL_DIR)"

.PHONY: bench-run
