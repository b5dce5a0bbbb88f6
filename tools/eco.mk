# Release 1.2, the retry-limit ECO: synthesis of the patched copy with the
# frozen settings, and its changed registers found by eqcheck against release
# 1.1's synthesis

.PHONY: eco-synth eco-cones

ECO_SYNTH_HASH := $(call hash,tools/synth.tcl tools/flow.mk $(FUNC_SDC) <(echo $(ECO_SRC_HASH)))-$(LANES)
eco-synth: $(STAMPS)/eco-synth-$(ECO_SYNTH_HASH)
$(STAMPS)/eco-synth-$(ECO_SYNTH_HASH): $(STAMPS)/eco-src-$(ECO_SRC_HASH)
	rm -f $(STAMPS)/eco-synth-*
	$(call synthesize,$(abspath $(ECO))/synth/bam.v,$(LANES),$(abspath $(ECO))/synth,$(ECO_RTL))
	touch $@

# Registers whose next state differs between the two syntheses. Registers
# keep their names, so they are paired by name; every other register must be
# proved equal.
eco-cones: synth eco-synth
	THREADS=$(THREADS) $(PIN) tools/eco_cones.sh $(BUILD)/synth/bam.v $(ECO)/synth/bam.v $(ECO)/cones

# The change on release 1.1's final database: spare cells take the new
# logic and the nets whose connections change lose their wires
ECO_EDIT_HASH := $(call hash,eco/retry_limit.tcl <(echo $(FINISH_HASH)))

.PHONY: eco-edit eco-equiv eco-cones-bad
eco-edit: $(STAMPS)/eco-edit-$(ECO_EDIT_HASH)
$(STAMPS)/eco-edit-$(ECO_EDIT_HASH): $(STAMPS)/finish-$(FINISH_HASH)
	rm -f $(STAMPS)/eco-edit-* $(STAMPS)/eco-route-*
	mkdir -p $(ECO)
	ECO_DB_IN=$(abspath $(LAYOUT_RESULTS))/6_final.odb ECO_DB_OUT=$(abspath $(ECO))/edit.odb \
	  ECO_DEF_OUT=$(abspath $(ECO))/edit.def ECO_NETS_OUT=$(abspath $(ECO))/touched_nets.txt \
	  $(LAYOUT_TCL) eco/retry_limit.tcl > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; exit 1; }
	grep -h 'ECO-' $(ECO)/edit.log
	touch $@

# The final ECO database against the patched copy's synthesis, gate to gate
eco-equiv: eco-synth eco-route
	THREADS=$(THREADS) $(PIN) tools/equiv_layout.sh $(abspath $(ECO_RESULTS))/6_final.odb $(ECO)/synth/bam.v $(ECO)/equiv

# The same comparison of two equal netlists must fail
eco-cones-bad: synth
	! THREADS=$(THREADS) $(PIN) tools/eco_cones.sh $(BUILD)/synth/bam.v $(BUILD)/synth/bam.v $(ECO)/cones-bad

# Metal-only route of the touched nets and the final ECO database are made by
# eco-route (tools/eco_route.mk). Its own checks follow, on the ECO database
# and the patched copy.
.PHONY: eco-scan-sim eco-four-state eco-views eco-views-update eco-check-views eco-checks
eco-scan-sim: eco-route
	$(PIN) tools/scan_shift.sh $(abspath $(ECO_RESULTS))/6_final.odb $(ECO)/scan-sim

eco-four-state: eco-src
	FOUR_STATE_DESIGN=$(ECO)/design.json FOUR_STATE_WORK=$(ECO)/four_state tools/sim_four_state.sh

# Hand-off views of release 1.2, written as release 1.1's from the ECO
# database, and the copy of them committed under views/1.2
ECO_VIEWS = $(BUILD)/views-eco
eco-views: eco-route
	$(MAKE) --no-print-directory views-build LAYOUT_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

eco-views-update: eco-views
	mkdir -p views/1.2
	cp $(addprefix $(ECO_VIEWS)/,$(VIEWS_COMMITTED)) views/1.2/

eco-check-views: eco-views
	$(MAKE) --no-print-directory -k check-views LAYOUT_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

eco-checks: eco-cones eco-cones-bad eco-equiv eco-scan-sim eco-four-state eco-check-views
