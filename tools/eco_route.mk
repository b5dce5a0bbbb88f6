# ECO layout: the nets of the functional edit routed by laypnr with every
# other wire held, then the flow's final report and GDS merge as the variant
# eco

ECO_EDIT_DEF = $(ECO)/edit.def
ECO_NETS = $(ECO)/touched_nets.txt
ECO_ROUTE = $(ECO)/route
ECO_VARIANT = eco
ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/bam/$(ECO_VARIANT)
ECO_START = $(LAYOUT_RESULTS)
ECO_LEFS = $(CHECK_LEFS)

.PHONY: eco-route eco-route-check eco-route-bad eco-cut-case

# $(ECO)/edit.def, written from the edited database, and the changed nets in
# $(ECO)/touched_nets.txt, one a line, to results/asap7/bam/eco/6_final.*.
# Like the flow's stages, the route runs again when the content of its
# scripts or of the edit stage changes.
ECO_ROUTE_HASH := $(call hash,eco/route.tcl scripts/eco_splice.py eco/load.tcl <(echo $(ECO_EDIT_HASH)))
eco-route: $(STAMPS)/eco-route-$(ECO_ROUTE_HASH)
	$(MAKE) --no-print-directory eco-route-check

$(STAMPS)/eco-route-$(ECO_ROUTE_HASH): $(STAMPS)/eco-edit-$(ECO_EDIT_HASH)
	rm -f $(STAMPS)/eco-route-*
	rm -rf $(ECO_ROUTE) $(ECO_RESULTS)
	mkdir -p $(ECO_ROUTE) $(ECO_RESULTS)
	@# The changed nets alone, in a session where every other net is special
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_EDIT_DEF) ECO_NETS=$(ECO_NETS) ECO_ROUTED_DEF=$(ECO_ROUTE)/routed.def ECO_REPORTS=$(ECO_ROUTE) \
	  $(LAYOUT_TCL) eco/route.tcl > $(ECO_ROUTE)/route.log 2>&1 || { grep -v GRT-0041 $(ECO_ROUTE)/route.log | tail -20; exit 1; }
	grep -h 'FLW-006\|LPN-0001' $(ECO_ROUTE)/route.log
	python3 scripts/eco_splice.py $(ECO_EDIT_DEF) $(ECO_ROUTE)/routed.def $(ECO_NETS) $(ECO_ROUTE)/spliced.def
	@# The final report starts from 6_1_fill.odb with the final database's constraints.
	@# Neither fill nor any repair runs, so every cell stays as placed.
	ECO_LEFS="$(ECO_LEFS)" ECO_SPLICED_DEF=$(ECO_ROUTE)/spliced.def ECO_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  $(LAYOUT_TCL) eco/load.tcl > $(ECO_ROUTE)/load.log 2>&1 || { tail -20 $(ECO_ROUTE)/load.log; exit 1; }
	grep -h 'FLW-0070' $(ECO_ROUTE)/load.log
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(LAYOUT_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call report-stage,$(abspath $(ECO_RESULTS))/6_final.odb,$(abspath $(BUILD))/reports/eco-final,1,extracted)
	touch $@

# Wires net by net against the start database, then design rules and
# antennas against the same check on the start database
$(ECO_ROUTE)/start-check/drc.rpt: $(ECO_START)/6_final.odb eco/check.tcl
	ECO_DB=$(abspath $<) ECO_REPORTS=$(@D) \
	  $(LAYOUT_TCL) eco/check.tcl > $(ECO_ROUTE)/start-check.log 2>&1 || { tail -20 $(ECO_ROUTE)/start-check.log; exit 1; }

# Layers from which a changed net may lose wires, for an edit whose nets
# reached the cell it rewires on those layers (comma-separated)
ECO_REMOVED_LAYERS ?=
eco-route-check: $(ECO_ROUTE)/start-check/drc.rpt
	python3 scripts/check_eco_wires.py $(ECO_START)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_NETS) $(ECO_REMOVED_LAYERS)
	ECO_DB=$(abspath $(ECO_RESULTS))/6_final.odb ECO_REPORTS=$(ECO_ROUTE)/check ECO_START_DRC=$< \
	  $(LAYOUT_TCL) eco/check.tcl > $(ECO_ROUTE)/check.log 2>&1 || { tail -20 $(ECO_ROUTE)/check.log; exit 1; }
	grep -h 'FLW-0075' $(ECO_ROUTE)/check.log

# The wire check must fail on a copy with one held wire moved by a track
eco-route-bad:
	python3 tests/cases/eco_wire_moved.py $(ECO_RESULTS)/6_final.def $(ECO_NETS) $(ECO_ROUTE)/moved.def
	! python3 scripts/check_eco_wires.py $(ECO_START)/6_final.def $(ECO_ROUTE)/moved.def $(ECO_NETS)

# Stand-in for the functional edit, written to the same two inputs.
# ECO_CUT_SPARE=1 also wires up two spare cells of group 68.
ECO_CUT_SPARE ?= 0
eco-cut-case:
	mkdir -p $(dir $(ECO_EDIT_DEF))
	ECO_CUT_DB=$(abspath $(ECO_START))/6_final.odb ECO_CUT_DEF=$(ECO_EDIT_DEF) ECO_CUT_NETS=$(ECO_NETS) ECO_CUT_SPARE=$(ECO_CUT_SPARE) \
	  $(LAYOUT_TCL) tests/cases/eco_cut.tcl > $(ECO_EDIT_DEF).log 2>&1 || { tail -20 $(ECO_EDIT_DEF).log; exit 1; }
	grep -h 'FLW-003' $(ECO_EDIT_DEF).log
