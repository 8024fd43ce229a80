# Layout stages

BUILD ?= build/chest
SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3

# A level's own settings file, read after flow/settings.tcl, changes the stages for that level
# alone; without one the stages run as released.
FLOW_SETTINGS ?=
# Files that a level's settings name, stamped with the settings
FLOW_INPUTS ?=
LAYOUT_ENV = BUILD=$(BUILD) SDC="$(SDC)" FLOW_SETTINGS=$(FLOW_SETTINGS)
# Scripts are stamped by content, so a stage reruns after a real edit and not after a touch
LAYOUT_COMMON = flow/settings.tcl flow/stage.tcl $(SDC) $(FLOW_SETTINGS) $(FLOW_INPUTS)

# Run one stage script, keep its log and show its own progress lines
define layout_stage
	@mkdir -p $(BUILD)
	@echo "layout: flow/$(1).tcl -> $(BUILD)/$(2).odb"
	@$(LAYOUT_ENV) $(PNR) -exit -no_init flow/$(1).tcl > $(BUILD)/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(2).log; echo "layout: $(1) failed, see $(BUILD)/$(2).log"; exit 1; }
	@grep -E '^(floorplan|scan|power|place|stage|congestion):' $(BUILD)/$(2).log || true
endef

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/synth.v $(call content_of,flow/floorplan.tcl $(LAYOUT_COMMON))
	$(call layout_stage,floorplan,2_floorplan)

$(BUILD)/2_scan.odb: $(BUILD)/2_floorplan.odb $(call content_of,flow/scan_insert.tcl)
	$(call layout_stage,scan_insert,2_scan)

$(BUILD)/2_pdn.odb: $(BUILD)/2_scan.odb $(call content_of,flow/power_grid.tcl)
	$(call layout_stage,power_grid,2_pdn)

$(BUILD)/3_global.odb: $(BUILD)/2_pdn.odb $(call content_of,flow/global_place.tcl)
	$(call layout_stage,global_place,3_global)

$(BUILD)/3_scan.odb $(BUILD)/3_scan.def &: $(BUILD)/3_global.odb $(call content_of,flow/scan_stitch.tcl)
	$(call layout_stage,scan_stitch,3_scan)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_scan.odb $(call content_of,flow/place.tcl flow/share_ties.tcl eco3/dump.tcl eco3/tie_groups.py)
	$(call layout_stage,place,3_place)

$(BUILD)/3_place_congestion.rpt: $(BUILD)/3_place.odb $(call content_of,flow/congestion.tcl)
	$(call layout_stage,congestion,3_place_congestion)

.PHONY: floorplan power-grid global-place place place-congestion check-floorplan check-global-place layout-picture

floorplan: $(BUILD)/2_floorplan.odb
power-grid: $(BUILD)/2_pdn.odb
global-place: $(BUILD)/3_scan.odb
place: $(BUILD)/3_place.odb
place-congestion: $(BUILD)/3_place_congestion.rpt

check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def flow/check_floorplan.py
	FLOW_SETTINGS=$(FLOW_SETTINGS) $(PYTHON) flow/check_floorplan.py $(BUILD)/3_place.def

check-global-place: $(BUILD)/2_floorplan.def $(BUILD)/3_scan.def flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py $(BUILD)/3_scan.def

$(BUILD)/layout.png: $(BUILD)/3_place.def flow/picture.tcl
	BUILD=$(BUILD) DEF=$(BUILD)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

layout-picture: $(BUILD)/layout.png
