# frogmouth-chest build

TOP := chest
BUILD ?= build/$(TOP)
export BUILD

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CROSSING_SDC := constraints/crossings.sdc
CONFIG := signoff/$(TOP).toml

# Content stamps
# A file's hash is rewritten only when its content changes, so a rule that depends on the hash runs
# again after a real edit and never after a checkout or touch that leaves the text alone.
HASHES := $(BUILD)/hashes
content_of = $(patsubst %,$(HASHES)/%.sha,$(1))

$(HASHES)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.SECONDARY:
FORCE:

all: synth

include tools/tools.mk
include flow/layout.mk
include checks/checks.mk
include flow/backend.mk
include flow/handoff.mk
include chest2/chest2.mk

# Stage outputs that the layout rules make
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
PLACED_DB ?= $(BUILD)/3_place.odb
PLACED_DEF ?= $(BUILD)/3_place.def
PLACED_NETLIST ?= $(BUILD)/3_place.v
PICTURE ?= $(BUILD)/layout.png

# Synthesis keeps the old netlist file when a run gives the same text
$(BUILD)/synth.v: $(BUILD)/synth.done ;

synth: $(BUILD)/synth.v
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(PLACED_DEF)
picture: $(PICTURE)

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run -j $(THREADS) $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Floorplan and scan targets of the placed design
check: check-floorplan

# Design description, bench, coverage and mutants on the RTL
test:
	signoff run -j $(THREADS) $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-test

# Flow through global placement, held to its constraints, macros and supplies
ci-flow: $(PLACED_DB) $(PLACED_DEF)
	signoff run -j $(THREADS) $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(PLACED_NETLIST) $(PNR) -exit -no_init .ci/placed_checks.tcl
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST)

# Whole sign-off from a clean build
# RECORD=1 writes the run's figures to runs/signoff.csv.
# Release 1.0's level chest is built first, and its final DEF must equal its release's. It is
# signed off beside the layout of chest2, release 2.0, whose sign-off follows and holds its
# ports, pins, pin order and outline to release 1.0's final layout. Each level's own checks
# follow its sign-off. Release 1.0's own clock-slew check fails at the slow corner on the
# unbuffered core_clk port net of its released layout, so this target ends in failure.
SIGNOFF_FLAGS = -j $(THREADS) $(if $(RECORD),--record)

# Compare a released level's final DEF with its released sum
# A rebuilt release 1.0 that differs from its release stops the whole sign-off, because
# chest2's frozen items are compared with it.
RELEASED_DEFS ?= runs/released_defs.sha256

check-released:
	@test -n "$(LEVEL)" && test -n "$(DEF)" || { echo "released: give LEVEL and DEF"; exit 1; }
	@test -f $(RELEASED_DEFS) && test -f $(DEF) || { echo "released: $(RELEASED_DEFS) or $(DEF) missing"; exit 1; }
	@expected=$$(awk '$$1 == "$(LEVEL)" { print $$3 }' $(RELEASED_DEFS)); \
	  actual=$$(sha256sum $(DEF) | cut -d ' ' -f 1); \
	  run=$$(awk '$$1 == "$(LEVEL)" { print $$2 }' $(RELEASED_DEFS)); \
	  if [ $$(echo "$$expected" | wc -w) -ne 1 ] || [ $${#expected} -ne 64 ]; then \
	    echo "released: FAIL, $(RELEASED_DEFS) holds no single sum for $(LEVEL)"; exit 1; fi; \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "released: FAIL, $(DEF) is $$actual, run $$run released $$expected"; exit 1; fi; \
	  echo "released: $(LEVEL) final DEF equals run $$run ($$actual)"

signoff:
	rm -rf $(BUILD) $(CHEST2_BUILD)
	$(MAKE) synth final
	$(MAKE) --no-print-directory check-released LEVEL=$(TOP) DEF=$(BUILD)/6_final.def
	@rm -f $(BUILD)/signoff.failed; \
	  { signoff run $(SIGNOFF_FLAGS) $(CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff || touch $(BUILD)/signoff.failed; \
	    $(MAKE) own-checks || touch $(BUILD)/signoff.failed; } & \
	  $(MAKE) chest2; built=$$?; wait; [ $$built -eq 0 ] || exit 1; \
	  $(MAKE) chest2-signoff || touch $(BUILD)/signoff.failed; \
	  $(MAKE) chest2-own-checks || touch $(BUILD)/signoff.failed; \
	  if [ -e $(BUILD)/signoff.failed ]; then echo "signoff: a level or its own checks failed"; exit 1; fi

clean:
	rm -rf $(BUILD) $(CHEST2_BUILD)

.PHONY: all synth floorplan place picture early check test ci-flow signoff check-released clean FORCE
