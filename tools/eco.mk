# Metal-only ECO on the final database. A Tcl edit of the project's
# (ECO_EDIT) connects spare cells and lists the nets whose connections
# change, and tools/eco_route.mk routes those nets alone. ECO_SYNTH is a
# synthesis of the changed RTL, made in a build folder of its own with
# tools/synth.tcl (make synth BUILD=...).

ECO = $(BUILD)/eco
ECO_EDIT ?=
ECO_SYNTH ?=

.PHONY: eco-edit eco-cones eco-cones-bad eco-equiv eco-scan-sim eco-views eco-check-views eco-checks

# Registers whose next state differs between the layout's synthesis and the
# changed one. Registers keep their names, so they are paired by name; every
# other register must be proved equal.
eco-cones: synth
	@test -n "$(ECO_SYNTH)" || { echo "eco-cones: give ECO_SYNTH, the synthesis of the changed RTL"; exit 1; }
	THREADS=$(THREADS) $(PIN) tools/eco_cones.sh $(BUILD)/synth/bam.v $(ECO_SYNTH) $(ECO)/cones

# The same comparison of two equal netlists must fail
eco-cones-bad: synth
	! THREADS=$(THREADS) $(PIN) tools/eco_cones.sh $(BUILD)/synth/bam.v $(BUILD)/synth/bam.v $(ECO)/cones-bad

# The edit on the final database: spare cells take the new logic and the
# nets whose connections change lose their wires
ECO_EDIT_HASH := $(call hash,$(ECO_EDIT) <(echo $(FINISH_HASH)))
eco-edit: $(STAMPS)/eco-edit-$(ECO_EDIT_HASH)
$(STAMPS)/eco-edit-$(ECO_EDIT_HASH): $(STAMPS)/finish-$(FINISH_HASH)
	@test -n "$(ECO_EDIT)" || { echo "eco-edit: give ECO_EDIT, the edit script"; exit 1; }
	rm -f $(STAMPS)/eco-edit-* $(STAMPS)/eco-route-*
	mkdir -p $(ECO)
	ECO_DB_IN=$(abspath $(LAYOUT_RESULTS))/6_final.odb ECO_DB_OUT=$(abspath $(ECO))/edit.odb \
	  ECO_DEF_OUT=$(abspath $(ECO))/edit.def ECO_NETS_OUT=$(abspath $(ECO))/touched_nets.txt \
	  $(LAYOUT_TCL) $(ECO_EDIT) > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; exit 1; }
	grep -h 'ECO-' $(ECO)/edit.log
	touch $@

# The final ECO database against the changed synthesis, gate to gate
eco-equiv: eco-route
	@test -n "$(ECO_SYNTH)" || { echo "eco-equiv: give ECO_SYNTH, the synthesis of the changed RTL"; exit 1; }
	THREADS=$(THREADS) $(PIN) tools/equiv_layout.sh $(abspath $(ECO_RESULTS))/6_final.odb $(ECO_SYNTH) $(ECO)/equiv

# Own checks on the ECO database: scan shift, views, wires and rules
eco-scan-sim: eco-route
	$(PIN) tools/scan_shift.sh $(abspath $(ECO_RESULTS))/6_final.odb $(ECO)/scan-sim

ECO_VIEWS = $(BUILD)/views-eco
eco-views: eco-route
	$(MAKE) --no-print-directory views-build LAYOUT_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory -k check-views LAYOUT_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS)

eco-checks: eco-cones eco-cones-bad eco-equiv eco-scan-sim eco-check-views
