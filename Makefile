# bam: synthesis to GDS, checks and sign-off

SHELL := /bin/bash
LANES ?= 4
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)
BUILD ?= build
export BAM_BUILD := $(abspath $(BUILD))

MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/bam_func.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

LAYOUT_WORK = $(BUILD)/orfs
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/bam/base
# The platform sets its own list, so DFFHQx4 (no scan twin) is barred here
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_VARS = DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

include tools/flow.mk
include tools/equiv.mk
include tools/views.mk
include tools/classes.mk
-include model/model.mk

# A stage runs again when the content of its inputs changes. Each stamp is
# named by the hash of those inputs and of the stage before it.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_HASH := $(call hash,$(RTL) tools/synth.tcl tools/flow.mk $(FUNC_SDC))-$(LANES)
FLOORPLAN_HASH := $(call hash,flow/config.mk flow/dont_use.tcl flow/outline.tcl flow/pins.tcl flow/floorplan.tcl flow/macros.tcl flow/channel_density.tcl flow/pdn.tcl $(FUNC_SDC) <(echo $(SYNTH_HASH)))
PLACE_HASH := $(call hash,flow/scan_stitch.tcl flow/spares.tcl <(echo $(FLOORPLAN_HASH)))
CTS_HASH := $(call hash,flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/scan_arrivals.tcl <(echo $(PLACE_HASH)))
ROUTE_HASH := $(call hash,flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl flow/post_drt.tcl <(echo $(CTS_HASH)))
FINISH_HASH := $(call hash,flow/final_rc.tcl <(echo $(ROUTE_HASH)))
STAMPS = $(BUILD)/stamps

include tools/eco.mk
include tools/eco_route.mk

# The README's test command: every CI check, then the count of passes
.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

.PHONY: synth floorplan place cts route finish signoff signoff-early check-floorplan check-floorplan-bad picture scan-sim scan-sim-bad four-state lanes ci-layout clean
.DELETE_ON_ERROR:

# Synthesis
synth: $(STAMPS)/synth-$(SYNTH_HASH)
$(STAMPS)/synth-$(SYNTH_HASH):
	@for file in $(RTL); do test -f $$file || { echo "synth: $$file is missing"; exit 1; }; done
	rm -f $(STAMPS)/synth-*
	$(call synthesize,$(abspath $(BUILD))/synth/bam.v,$(LANES),$(abspath $(BUILD))/synth)
	mkdir -p $(STAMPS) && touch $@

# Counts of LANES and its neighbours, for the table in runs/
lanes: lanes-3 lanes-5
lanes-%:
	$(call synthesize,$(abspath $(BUILD))/synth-lanes$*/bam.v,$*,$(abspath $(BUILD))/synth-lanes$*)

# Floorplan: outline from the synthesized area, macros, pins, taps and grid
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(STAMPS)/synth-$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-*
	tclsh flow/outline.tcl $(BUILD)/synth/bam.v $(BUILD)/outline.mk $(LEFS)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(BUILD)/synth/bam.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call write-def,$(abspath $(LAYOUT_RESULTS))/2_floorplan.odb,$(abspath $(BUILD))/2_floorplan.def)
	$(call report-stage,$(abspath $(LAYOUT_RESULTS))/2_floorplan.odb,$(abspath $(BUILD))/reports/floorplan)
	touch $@

# Global placement, scan stitching, repair and detailed placement. Timing
# repair follows at once, and the clock tree starts from its database.
place: $(STAMPS)/place-$(PLACE_HASH)
$(STAMPS)/place-$(PLACE_HASH): $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place-*
	$(LAYOUT_MAKE) do-place do-3_6_place_repair_timing
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_RESULTS)/3_place.odb
	$(call check-stage,$(abspath $(LAYOUT_RESULTS))/3_place.odb,$(abspath $(BUILD))/3_place.check.log)
	$(call write-def,$(abspath $(LAYOUT_RESULTS))/3_place.odb,$(abspath $(BUILD))/3_place.def)
	$(call report-stage,$(abspath $(LAYOUT_RESULTS))/3_place.odb,$(abspath $(BUILD))/reports/place)
	touch $@

# Clock tree, with the SRAM clocks ahead of the registers, and repair at
# both corners against the SDC read again
cts: $(STAMPS)/cts-$(CTS_HASH)
$(STAMPS)/cts-$(CTS_HASH): $(STAMPS)/place-$(PLACE_HASH)
	rm -f $(STAMPS)/cts-* $(STAMPS)/route-* $(STAMPS)/finish-*
	$(LAYOUT_MAKE) do-cts
	$(call report-stage,$(abspath $(LAYOUT_RESULTS))/4_cts.odb,$(abspath $(BUILD))/reports/cts,1,placement)
	touch $@

# Global route, judged before the detailed router starts: the global route
# stops on overflow and post_grt.tcl on a setup miss past its floor. Then
# detailed routing and the fill cells.
route: $(STAMPS)/route-$(ROUTE_HASH)
$(STAMPS)/route-$(ROUTE_HASH): $(STAMPS)/cts-$(CTS_HASH)
	rm -f $(STAMPS)/route-* $(STAMPS)/finish-*
	$(LAYOUT_MAKE) do-5_1_grt
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call report-stage,$(abspath $(LAYOUT_RESULTS))/5_route.odb,$(abspath $(BUILD))/reports/route,1,extracted)
	touch $@

# Metal fill, final report, GDS merged with the platform's layer map, and the
# final DEF and netlist for sign-off
finish: $(STAMPS)/finish-$(FINISH_HASH)
$(STAMPS)/finish-$(FINISH_HASH): $(STAMPS)/route-$(ROUTE_HASH)
	rm -f $(STAMPS)/finish-*
	$(LAYOUT_MAKE) do-finish do-gds
	$(call write-def,$(abspath $(LAYOUT_RESULTS))/6_final.odb,$(abspath $(BUILD))/6_final.def)
	$(call report-stage,$(abspath $(LAYOUT_RESULTS))/6_final.odb,$(abspath $(BUILD))/reports/final,1,extracted)
	touch $@

# Checks on the placed design
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS)
check-floorplan: place
	CHECK_DONT_USE='$(LAYOUT_DONT_USE)' CHECK_DEF=$(BUILD)/3_place.def CHECK_OUTLINE=$(BUILD)/outline.mk CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on a known bad placement
check-floorplan-bad:
	! CHECK_DONT_USE='$(LAYOUT_DONT_USE)' CHECK_DEF=tests/cases/bad_floorplan.def CHECK_OUTLINE=tests/cases/bad_outline.mk CHECK_CONFIG=flow/config.mk CHECK_LEFS="$(CHECK_LEFS)" \
	  $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Floorplan picture for the README, drawn from a final DEF
PICTURE_DEF ?= $(BUILD)/6_final.def
PYTHON_EXE ?= python3
picture:
	$(PIN) $(PYTHON_EXE) scripts/picture.py $(PICTURE_DEF) doc/layout.png $(CHECK_LEFS)

# Scan shift through every chain, on the final database once it is built and
# on the placed one before, and a chain broken on purpose that must fail
# against the good run's chains
SCAN_DB = $(abspath $(LAYOUT_RESULTS))/$(if $(wildcard $(STAMPS)/finish-$(FINISH_HASH)),6_final,3_place).odb
scan-sim: place
	$(PIN) tools/scan_shift.sh $(SCAN_DB) $(BUILD)/scan-sim

scan-sim-bad: scan-sim
	mkdir -p $(BUILD)/scan-sim-bad
	SCAN_DB=$(SCAN_DB) SCAN_BROKEN_DB=$(abspath $(BUILD))/scan-sim-bad/broken.odb $(LAYOUT_TCL) tests/cases/scan_break.tcl > $(BUILD)/scan-sim-bad/break.log 2>&1
	! SCAN_CHAINS_FROM=$(BUILD)/scan-sim/chains.log $(PIN) tools/scan_shift.sh $(abspath $(BUILD))/scan-sim-bad/broken.odb $(BUILD)/scan-sim-bad

four-state:
	tools/sim_four_state.sh

# The whole sign-off on the final layout, then the project's own checks.
# Every part runs even after a failure, and the target fails if any part did.
# The run's figures go into runs/signoff.csv (SIGNOFF_RECORD= leaves them out).
SIGNOFF_RECORD ?= --record
signoff: finish views-build
	status=0; \
	$(PIN) signoff run signoff/bam.toml -j 4 -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff-full || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan scan-sim scan-sim-bad four-state check-views check-lef-bad check-liberty-bad || status=1; \
	exit $$status

signoff-early: place
	rm -rf $(BUILD)/signoff-early
	$(PIN) signoff run signoff/bam.toml --early $(BUILD)/3_place.def --out $(BUILD)/signoff-early

# The layout part of CI: placement, the floorplan check and its failing
# case, and the early sign-off run on the placed DEF
ci-layout: place check-floorplan check-floorplan-bad signoff-early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/reports $(BUILD)/*.def $(BUILD)/outline.mk
