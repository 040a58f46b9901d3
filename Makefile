# Build and check synonym_resolver
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT)/build/flow
NUM_CORES ?= 6
TRACKER_ENTRIES ?= 16
RTL_DIR ?= $(PROJECT)/rtl
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin, and every flop is swapped for SDFH later.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) TRACKER_ENTRIES=$(TRACKER_ENTRIES) RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/synonym_resolver/base

.PHONY: FORCE
FORCE:

# Content keys
# The checkout is laid out afresh in every session, so file times say nothing. Each stage
# keeps a key of its inputs' content and runs again only when that key changes.
define key_rule
$(BUILD)/$(1).key: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key: $(1) changed"; fi
endef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FILES = $(wildcard constraints/*.sdc)
STAGE_SETTINGS = $(NUM_CORES) $(FLOW_HOME)$(if $(GRID_LATER), grid_later)

$(eval $(call key_rule,synth,$(RTL_FILES) flow/config.mk flow/count_cells.tcl,$(TRACKER_ENTRIES) $(DONT_USE) $(STAGE_SETTINGS)))
$(eval $(call key_rule,floorplan,flow/common.tcl flow/floorplan.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,macros,flow/common.tcl flow/macro_place.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,pins,flow/common.tcl flow/pins.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,pdn,flow/common.tcl flow/pdn.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,taps,flow/common.tcl flow/taps.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,scan,flow/common.tcl flow/scan_swap.tcl,$(STAGE_SETTINGS)))
$(eval $(call key_rule,global_place,flow/common.tcl flow/global_place.tcl $(SDC_FILES),$(STAGE_SETTINGS)))
$(eval $(call key_rule,scan_stitch,flow/common.tcl flow/scan_stitch.tcl $(SDC_FILES),$(STAGE_SETTINGS)))
$(eval $(call key_rule,detail_place,flow/common.tcl flow/detail_place.tcl $(SDC_FILES),$(STAGE_SETTINGS)))

# Clock tree and routing stages run on their own thread count, so that it stays out of the
# keys of the stages before them.
ROUTE_CORES ?= 8
ROUTE_SETTINGS = $(ROUTE_CORES) $(FLOW_HOME)
ROUTE_SCRIPTS = flow/common.tcl flow/corners.tcl
$(eval $(call key_rule,cts,$(ROUTE_SCRIPTS) flow/cts.tcl flow/scan_reorder.tcl $(SDC_FILES),$(ROUTE_SETTINGS)))
$(eval $(call key_rule,shift_hold,$(ROUTE_SCRIPTS) flow/shift_hold.tcl $(SDC_FILES),$(ROUTE_SETTINGS)))
$(eval $(call key_rule,global_route,$(ROUTE_SCRIPTS) flow/global_route.tcl $(SDC_FILES),$(ROUTE_SETTINGS)))
$(eval $(call key_rule,detail_route,$(ROUTE_SCRIPTS) flow/detail_route.tcl flow/eco_edits.tcl flow/eco_setup.tcl flow/eco_shift.tcl flow/extract.tcl $(SDC_FILES),$(ROUTE_SETTINGS)))
$(eval $(call key_rule,eco,$(ROUTE_SCRIPTS) flow/eco.tcl flow/eco_setup.tcl flow/eco_shift.tcl flow/eco_slew.tcl $(SDC_FILES),$(ROUTE_SETTINGS)))
$(eval $(call key_rule,eco_ties,flow/common.tcl flow/eco_ties.tcl,$(ROUTE_SETTINGS)))
$(eval $(call key_rule,final,flow/common.tcl flow/final.tcl flow/stream.sh,$(ROUTE_SETTINGS)))

# With GRID_LATER=1, as in CI, a stage runs without its power grid checks, and check-grid follows
# the grids once on the placed database.
STAGE_RUN = FLOW_HOME=$(FLOW_HOME) $(if $(GRID_LATER),STAGE_SCRIPT=flow/$(2).tcl )$(OPENROAD) \
	$(if $(GRID_LATER),flow/grid_later.tcl,flow/$(2).tcl) > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
ROUTE_RUN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(ROUTE_CORES) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }

# Synthesis by ORFS
$(BUILD)/1_synth.v: $(BUILD)/synth.key
	@mkdir -p $(BUILD)/logs
	rm -rf $(ORFS_RESULTS)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	NETLIST=$@ REPORT=$(BUILD)/synth_cells.txt $(OPENROAD) flow/count_cells.tcl

# Placement stages, each from the one before
$(BUILD)/floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/floorplan.key
	$(call STAGE_RUN,floorplan,floorplan)
$(BUILD)/macros.odb: $(BUILD)/floorplan.odb $(BUILD)/macros.key
	$(call STAGE_RUN,macros,macro_place)
$(BUILD)/pins.odb: $(BUILD)/macros.odb $(BUILD)/pins.key
	$(call STAGE_RUN,pins,pins)
$(BUILD)/pdn.odb: $(BUILD)/pins.odb $(BUILD)/pdn.key
	$(call STAGE_RUN,pdn,pdn)
$(BUILD)/taps.odb: $(BUILD)/pdn.odb $(BUILD)/taps.key
	$(call STAGE_RUN,taps,taps)
$(BUILD)/scan.odb: $(BUILD)/taps.odb $(BUILD)/scan.key
	$(call STAGE_RUN,scan,scan_swap)
$(BUILD)/global_place.odb: $(BUILD)/scan.odb $(BUILD)/global_place.key
	$(call STAGE_RUN,global_place,global_place)
$(BUILD)/scan_stitch.odb: $(BUILD)/global_place.odb $(BUILD)/scan_stitch.key
	@mkdir -p $(BUILD)/reports
	$(call STAGE_RUN,scan_stitch,scan_stitch)
$(BUILD)/detail_place.odb: $(BUILD)/scan_stitch.odb $(BUILD)/detail_place.key
	$(call STAGE_RUN,detail_place,detail_place)

.PHONY: synth floorplan macros pins pdn taps scan global_place scan_stitch detail_place
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pins: $(BUILD)/pins.odb
pdn: $(BUILD)/pdn.odb
taps: $(BUILD)/taps.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
detail_place: $(BUILD)/detail_place.odb

# Clock tree and routing, each from the one before
# With SKIP_CHAIN=1 the clock tree starts from the placed database as it is.
$(BUILD)/cts.odb: $(if $(SKIP_CHAIN),,$(BUILD)/detail_place.odb) $(BUILD)/cts.key
	$(call ROUTE_RUN,cts)
$(BUILD)/shift_hold.odb: $(BUILD)/cts.odb $(BUILD)/shift_hold.key
	$(call ROUTE_RUN,shift_hold)
$(BUILD)/global_route.odb: $(BUILD)/shift_hold.odb $(BUILD)/global_route.key
	$(call ROUTE_RUN,global_route)
$(BUILD)/detail_route.odb: $(BUILD)/global_route.odb $(BUILD)/detail_route.key
	$(call ROUTE_RUN,detail_route)
# The timing ECO runs at the end of the detailed route stage, which keeps the router's state;
# this stage reads its database back with its own extraction.
$(BUILD)/eco.odb: $(BUILD)/detail_route.odb $(BUILD)/eco.key
	$(call ROUTE_RUN,eco)
# Tie cells beside their loads on a routed database, with a route of the changed nets. Since the
# floorplan stage gives each tie load its own cell, the chain no longer runs this stage; it is
# kept for the layout of commit d372cea, whose eco.odb it takes.
$(BUILD)/eco_ties.odb: $(BUILD)/eco.odb $(BUILD)/eco_ties.key
	$(call ROUTE_RUN,eco_ties)

# Filler, final database, netlist, parasitics and GDS
$(BUILD)/6_final.odb: $(if $(SKIP_CHAIN),,$(BUILD)/eco.odb) $(BUILD)/final.key
	$(call ROUTE_RUN,final)
	FLOW_HOME=$(FLOW_HOME) bash flow/stream.sh $(BUILD) > /dev/null || { tail -20 $(BUILD)/logs/stream.log; rm -f $@; exit 1; }

# Hand-off views of the final database, then their read-back
# Every session runs on one thread, so that NUM_CORES of them run side by side.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN = @start=$$SECONDS; $(1) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 1 flow/$(2).tcl \
	> $(BUILD)/logs/handoff_$(3).log 2>&1 || { tail -20 $(BUILD)/logs/handoff_$(3).log; exit 1; }; \
	grep -h "^handoff_" $(BUILD)/logs/handoff_$(3).log || true; echo "handoff: $(3) took $$((SECONDS - start)) s"
HANDOFF_VIEWS := liberty_slow liberty_fast lef sdc_func sdc_mbist sdc_shift scan copies

.PHONY: handoff handoff-views handoff-check $(addprefix handoff-,$(HANDOFF_VIEWS))
handoff: $(if $(SKIP_CHAIN),,$(BUILD)/6_final.odb)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	@start=$$SECONDS; $(MAKE) --no-print-directory -j $(NUM_CORES) handoff-views; echo "handoff: views took $$((SECONDS - start)) s"
	@start=$$SECONDS; $(MAKE) --no-print-directory handoff-check; echo "handoff: read-back took $$((SECONDS - start)) s"
handoff-views: $(addprefix handoff-,$(HANDOFF_VIEWS))

handoff-liberty_slow handoff-liberty_fast: handoff-liberty_%:
	$(call HANDOFF_RUN,CORNER=$*,handoff,liberty_$*)
handoff-lef:
	$(call HANDOFF_RUN,,handoff_lef,lef)
handoff-sdc_func handoff-sdc_mbist handoff-sdc_shift: handoff-sdc_%:
	$(call HANDOFF_RUN,MODE=$*,handoff_sdc,sdc_$*)
handoff-scan:
	$(call HANDOFF_RUN,,handoff_scan,scan)

# The kit's extraction rules hold a single typical model (DensityModel 0), which the final stage
# extracts with. Both corners therefore carry that one extraction, copied under each name.
handoff-copies:
	@start=$$SECONDS; mkdir -p $(HANDOFF); cp $(BUILD)/6_final.gds $(HANDOFF)/synonym_resolver.gds; \
	cp $(BUILD)/6_final.v $(HANDOFF)/synonym_resolver.v; \
	cp $(BUILD)/6_final.spef $(HANDOFF)/synonym_resolver_slow.spef; \
	cp $(BUILD)/6_final.spef $(HANDOFF)/synonym_resolver_fast.spef; \
	echo "handoff: copies took $$((SECONDS - start)) s"

handoff-check:
	HANDOFF=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff_check.sh

# Each hand-off check on damaged views or databases; every one must fail
.PHONY: handoff-bad
handoff-bad:
	ODB=$(ODB) FLOW_HOME=$(FLOW_HOME) bash tests/cases/handoff_broken.sh

# Pin table of the final block, for the integration notes
.PHONY: pin-table
pin-table: $(if $(SKIP_CHAIN),,$(BUILD)/6_final.odb)
	@mkdir -p $(BUILD)/reports
	ODB=$(BUILD)/6_final.odb OUT=$(BUILD)/reports/pin_table.txt FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2 flow/pin_table.tcl > $(BUILD)/logs/pin_table.log 2>&1 || { tail -5 $(BUILD)/logs/pin_table.log; exit 1; }

.PHONY: cts shift_hold global_route detail_route eco eco_ties final
cts: $(BUILD)/cts.odb
shift_hold: $(BUILD)/shift_hold.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
eco_ties: $(BUILD)/eco_ties.odb
final: $(BUILD)/6_final.odb

# Timing of each mode at the slow corner
# A mode fails on an unconstrained endpoint or on a constraint that names nothing.
MODES := func mbist shift
PLACED := detail_place
# With SKIP_CHAIN=1 the checks take the placed database as it is, so that CI judges one snapshot
# while the RTL keeps moving.
PLACED_ODB := $(if $(SKIP_CHAIN),,$(BUILD)/$(PLACED).odb)
MODE_THREADS ?= 2
define mode_rule
$(BUILD)/reports/$(1)_summary.txt: $(PLACED_ODB) constraints/$(1).sdc constraints/at_speed.sdc constraints/electrical.sdc flow/report_modes.tcl
	@mkdir -p $(BUILD)/reports
	MODE=$(1) STAGE=$(PLACED) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(MODE_THREADS) flow/report_modes.tcl > $(BUILD)/logs/mode_$(1).log 2>&1 || { tail -20 $(BUILD)/logs/mode_$(1).log; exit 1; }
	@if grep -E "not found|matches nothing" $(BUILD)/logs/mode_$(1).log; then echo "$(1): a constraint names nothing"; rm -f $$@; exit 1; fi
	@grep -E "^mode |^report_modes:" $(BUILD)/logs/mode_$(1).log
endef
$(foreach mode,$(MODES),$(eval $(call mode_rule,$(mode))))

.PHONY: modes check early image ci-flow
modes: $(foreach mode,$(MODES),$(BUILD)/reports/$(mode)_summary.txt)

# Floorplan targets on the placed database
check: $(PLACED_ODB)
	FLOORPLAN=$(BUILD)/floorplan.odb PLACED=$(BUILD)/$(PLACED).odb FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -E "FAIL|Error" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E "^check" $(BUILD)/logs/check_floorplan.log | grep -v "check: pass  bank"

# Constraints and taps by sign-off, before routing
EARLY_JOBS ?= $(NUM_CORES)
early: $(PLACED_ODB)
	signoff run signoff/synonym_resolver.toml -j $(EARLY_JOBS) --early $(BUILD)/$(PLACED).odb --out build/signoff_early

# Layout picture
# OpenROAD's own image export needs a display here, so KLayout draws it from the DEF.
image: $(PLACED_ODB)
	STAGE=$(PLACED) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/export_def.tcl > $(BUILD)/logs/image.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(BUILD)/$(PLACED).def -rd png_file=runs/placement.png -rd width=800 -r flow/image.py >> $(BUILD)/logs/image.log 2>&1

# The routed block, or with ROUTED=global_route the block before detailed routing
ROUTED ?= eco
.PHONY: route_image
route_image: $(if $(SKIP_CHAIN),,$(BUILD)/$(ROUTED).odb)
	STAGE=$(ROUTED) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/export_def.tcl > $(BUILD)/logs/route_image.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(BUILD)/$(ROUTED).def -rd png_file=runs/route.png -rd width=800 -r flow/image.py >> $(BUILD)/logs/route_image.log 2>&1
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(BUILD)/$(ROUTED).def -rd png_file=doc/route_small.png -rd width=300 -r flow/image.py >> $(BUILD)/logs/route_image.log 2>&1

# CI: synthesis through placement with the scan chains, on three threads and with the grid
# checks left to check-grid
# Three threads give the same databases as six, bit for bit, and global placement spends most
# of its time on one. scripts/ci.sh runs the checks of the placed database beside one another.
CI_CORES ?= 3
ci-flow:
	$(MAKE) --no-print-directory $(BUILD)/$(PLACED).odb NUM_CORES=$(CI_CORES) GRID_LATER=1
	rm -f $(foreach mode,$(MODES),$(BUILD)/reports/$(mode)_summary.txt)

# Landing check
.PHONY: ci
ci:
	bash scripts/ci.sh

# Protocol models in Murphi (Debian package rumur), run outside CI
.PHONY: model
model:
	bash model/run.sh

# Four-state reset check of the top in Icarus
.PHONY: xcheck
xcheck:
	bash scripts/reset_xcheck.sh

# Scan shift of a gate-level netlist through every chain; NETLIST takes a .v or an .odb
.PHONY: scan-shift scan-shift-bad
scan-shift:
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) bash scripts/scan_shift.sh
scan-shift-bad:
	NETLIST=$(NETLIST) CHAINS=$(CHAINS) bash tests/cases/scan_shift_broken.sh

# Full sign-off from a clean checkout: the flow to GDS, the signoff command and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Own checks of the targets that sign-off does not measure
# Each reads one database, the final one unless ODB names another; the tree check also reads
# SPEF at both corners, or estimates parasitics from placement with SPEF left empty.
ODB ?= $(BUILD)/6_final.odb
SPEF ?= $(BUILD)/6_final.spef
CHECK_DIR ?= $(PROJECT)/build/checks
CHECK_THREADS ?= 2
CHECK_RUN = ODB=$(1) SPEF=$(SPEF) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(CHECK_THREADS)

define own_check
.PHONY: check-$(1)
check-$(1):
	@mkdir -p $(CHECK_DIR)
	$(call CHECK_RUN,$(ODB)) flow/$(2).tcl > $(CHECK_DIR)/$(2).log 2>&1 || { grep -E "^check|Error" $(CHECK_DIR)/$(2).log; exit 1; }
	@grep -E "^check" $(CHECK_DIR)/$(2).log
endef
$(eval $(call own_check,slvt,check_cells))
$(eval $(call own_check,gates,check_clock_gates))
$(eval $(call own_check,tree,check_clock_tree))
$(eval $(call own_check,scan,check_scan))
$(eval $(call own_check,grid,check_grid))

.PHONY: own-checks
own-checks:
	@status=0; for check in slvt gates tree scan; do $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status

# Each own check on a copy of the database with a fault planted by tests/cases/bad_*.tcl
# A case passes only if its check fails, and fails on every line that the case expects.
define bad_case
.PHONY: check-$(1)
check-$(1):
	@mkdir -p $(CHECK_DIR)
	ODB=$(ODB) OUT=$(CHECK_DIR)/$(1).odb FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 2 tests/cases/$(1).tcl > $(CHECK_DIR)/$(1)_edit.log 2>&1 || { tail -5 $(CHECK_DIR)/$(1)_edit.log; exit 1; }
	@if $(call CHECK_RUN,$(CHECK_DIR)/$(1).odb) flow/$(2).tcl > $(CHECK_DIR)/$(1).log 2>&1; then echo "$(1): $(2) passed"; exit 1; fi
	@rm -f $(CHECK_DIR)/$(1).odb
	@grep -q "^expect: " $(CHECK_DIR)/$(1)_edit.log || { echo "$(1): the case expects nothing"; exit 1; }
	@grep "^expect: " $(CHECK_DIR)/$(1)_edit.log | cut -c9- | while read -r text; do \
	  grep -F "check: FAIL  $$$$text" $(CHECK_DIR)/$(1).log || { echo "$(1): no failure on '$$$$text'"; grep -E "^check|Error" $(CHECK_DIR)/$(1).log; exit 1; }; \
	done
endef
BAD_CASES := bad_slvt_share:check_cells bad_clock_gate:check_clock_gates bad_clock_tree:check_clock_tree \
	bad_scan_si:check_scan bad_scan_latch:check_scan bad_scan_end:check_scan bad_supply:check_grid
$(foreach case,$(BAD_CASES),$(eval $(call bad_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))))))

.PHONY: check-bad
check-bad:
	@status=0; for case in $(foreach case,$(BAD_CASES),$(word 1,$(subst :, ,$(case)))); do \
	  $(MAKE) --no-print-directory check-$$case || status=1; done; exit $$status
