# Clock tree, routing and the final layout

ALLOW_CONGESTION ?= 0
ROUTE_TIME_LIMIT ?= 0
KLAYOUT ?= klayout
BACKEND_ENV = $(LAYOUT_ENV) ALLOW_CONGESTION=$(ALLOW_CONGESTION) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) ROUTE_HOOKS=$(ROUTE_HOOKS)
BACKEND_COMMON = flow/corners.tcl $(LAYOUT_COMMON)
# Sign-off's extraction, which a level with the sign-off wire model reads after routing
SIGNOFF_EXTRACTION = flow/eco4_parasitics.tcl flow/eco4_extract.tcl

# Run one stage from the database before it, keep its log and show its progress lines
# Scripts are stamped by content, as in the layout stages
define backend_stage
	@mkdir -p $(BUILD)
	@echo "layout: flow/$(1).tcl -> $(BUILD)/$(2).odb"
	@$(BACKEND_ENV) $(PNR) -exit -no_init flow/$(1).tcl > $(BUILD)/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(2).log; echo "layout: $(1) failed, see $(BUILD)/$(2).log"; exit 1; }
	@grep -E '^(cts|route|finish|stage|[0-9]_[a-z0-9_]*):|^(worst slack|tns)' $(BUILD)/$(2).log || true
endef

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/3_place.odb $(call content_of,flow/cts.tcl $(BACKEND_COMMON))
	$(call backend_stage,cts,4_cts)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(call content_of,flow/global_route.tcl $(BACKEND_COMMON))
	$(call backend_stage,global_route,5_1_grt)

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/5_1_grt.odb $(call content_of,flow/route.tcl $(ROUTE_HOOKS) $(BACKEND_COMMON) $(SIGNOFF_EXTRACTION))
	$(call backend_stage,route,5_route)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/5_route.odb $(call content_of,flow/finish.tcl $(LAYOUT_COMMON) $(SIGNOFF_EXTRACTION))
	$(call backend_stage,finish,6_final)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(call content_of,flow/stream.py)
	BUILD=$(BUILD) $(KLAYOUT) -b -r flow/stream.py > $(BUILD)/6_final_gds.log 2>&1 || \
	  { tail -n 20 $(BUILD)/6_final_gds.log; exit 1; }
	@grep '^stream:' $(BUILD)/6_final_gds.log

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# Port register offsets from the mean clock arrival, at both corners
OFFSET_STAGE ?= 4_cts
OFFSET_DB ?= $(BUILD)/$(OFFSET_STAGE).odb
clock-offsets: $(OFFSET_DB) flow/clock_offsets.tcl
	@for corner in slow fast; do \
	  BUILD=$(BUILD) SDC="$(SDC)" FLOW_SETTINGS=$(FLOW_SETTINGS) STAGE=$(OFFSET_STAGE) CORNER=$$corner $(PNR) -exit -no_init flow/clock_offsets.tcl \
	    > $(BUILD)/$(OFFSET_STAGE)_offsets_$$corner.log 2>&1; status=$$?; \
	  grep '^offsets:' $(BUILD)/$(OFFSET_STAGE)_offsets_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "offsets: $$corner corner failed, see $(BUILD)/$(OFFSET_STAGE)_offsets_$$corner.log"; exit 1; }; \
	done

# Picture of the routed layout
route-picture: $(BUILD)/6_final.def flow/picture.tcl
	BUILD=$(BUILD) DEF=$(BUILD)/6_final.def IMAGE=$(BUILD)/layout_routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl

.PHONY: cts global-route route final clock-offsets route-picture

# Utilization of each fence and of the centre
UTILIZATION_STAGE ?= 6_final
region-utilization: $(BUILD)/$(UTILIZATION_STAGE).odb flow/region_utilization.tcl
	@BUILD=$(BUILD) STAGE=$(UTILIZATION_STAGE) $(PNR) -exit -no_init flow/region_utilization.tcl \
	  > $(BUILD)/$(UTILIZATION_STAGE)_regions.log 2>&1 || { tail -5 $(BUILD)/$(UTILIZATION_STAGE)_regions.log; exit 1; }
	@grep '^region:' $(BUILD)/$(UTILIZATION_STAGE)_regions.log

.PHONY: region-utilization
