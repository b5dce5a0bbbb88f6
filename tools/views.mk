# Hand-off views of bam, written by laypnr from whatever the layout flow left
# in its results folder, and their checks

VIEWS = $(BUILD)/views
VIEWS_DB = $(abspath $(LAYOUT_RESULTS))/6_final.odb
VIEWS_DEF = $(LAYOUT_RESULTS)/6_final.def
VIEWS_SESSION = $(PIN) $(LAYPNR) -exit -no_init -threads 1
VIEWS_CHECK = $(PIN) openroad -exit -no_init -threads 1
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift

# The fast corner's libraries as the flow reads them, without the later
# issue of the RVT SIMPLE cells
views-libs = $(filter-out %_250407.lib.gz,$(call report-libs,$(1)))

VIEWS_BUILT = $(VIEWS)/bam.gds $(VIEWS)/bam.lef $(VIEWS)/bam_rx_pins.txt $(VIEWS)/bam_scan_chains.txt $(VIEWS)/bam.v $(VIEWS)/bam_supply.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/bam_$(corner).spef $(VIEWS)/bam_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS)/bam_$(mode).sdc)
VIEWS_COMMITTED = bam.lef bam_rx_pins.txt bam_scan_chains.txt bam_SS.lib bam_FF.lib bam_func.sdc bam_shift.sdc

.PHONY: views views-build views-update check-views check-lef check-lef-bad check-liberty check-liberty-bad

# The views, then both checks on them
views: views-build
	$(MAKE) --no-print-directory check-views

views-build: $(VIEWS_BUILT)
	@ls -l $(VIEWS_BUILT)

# Copy of the small text views that is committed under views/
views-update: views-build
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/

$(VIEWS)/bam.gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/bam.lef $(VIEWS)/bam_rx_pins.txt &: $(LAYOUT_RESULTS)/6_final.odb flow/views_lef.tcl
	mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS)/bam.lef VIEWS_RX_PINS=$(VIEWS)/bam_rx_pins.txt \
	  $(VIEWS_SESSION) flow/views_lef.tcl > $(VIEWS)/lef.log 2>&1 || { tail -20 $(VIEWS)/lef.log; exit 1; }
	tail -2 $(VIEWS)/lef.log

# The scan chains in shift order, the hand-off table to test
$(VIEWS)/bam_scan_chains.txt: $(LAYOUT_RESULTS)/6_final.odb scripts/scan_chains.tcl
	mkdir -p $(VIEWS)
	SCAN_DB=$(VIEWS_DB) SCAN_ORDER=$@ $(VIEWS_SESSION) scripts/scan_chains.tcl > $(VIEWS)/scan_chains.log 2>&1 || { tail -20 $(VIEWS)/scan_chains.log; exit 1; }
	tail -1 $(VIEWS)/scan_chains.log

$(VIEWS)/bam.v $(VIEWS)/bam_supply.v &: $(LAYOUT_RESULTS)/6_final.odb flow/views_netlist.tcl
	mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS)/bam.v VIEWS_NETLIST_SUPPLY=$(VIEWS)/bam_supply.v \
	  $(VIEWS_SESSION) flow/views_netlist.tcl > $(VIEWS)/netlist.log 2>&1 || { tail -20 $(VIEWS)/netlist.log; exit 1; }

$(VIEWS)/bam_%.spef: $(LAYOUT_RESULTS)/6_final.odb flow/views_spef.tcl flow/final_rc.tcl
	mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$@ BAM_ROOT=$(CURDIR) \
	  $(VIEWS_SESSION) flow/views_spef.tcl > $(VIEWS)/spef_$*.log 2>&1 || { tail -20 $(VIEWS)/spef_$*.log; exit 1; }

# Each mode's SDC with the helper's values written in, both corners loaded
$(VIEWS)/bam_%.sdc: constraints/bam_%.sdc flow/views_sdc.tcl $(VIEWS)/bam_SS.spef $(VIEWS)/bam_FF.spef
	VIEWS_DB=$(VIEWS_DB) VIEWS_MODE_SDC=$< VIEWS_SDC=$@ VIEWS_SPEF_SLOW=$(VIEWS)/bam_SS.spef VIEWS_SPEF_FAST=$(VIEWS)/bam_FF.spef \
	  VIEWS_SLOW_LIBS="$(call views-libs,SS)" VIEWS_FAST_LIBS="$(call views-libs,FF)" \
	  $(VIEWS_SESSION) flow/views_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

# The timing models are written without driving cells, which the writer
# would count into every arc, and with every input of a gate timed alone, as
# the sign-off timer times them (tools/views_alone.tcl says why)
$(VIEWS)/bam_func_model.sdc: $(VIEWS)/bam_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/bam_%.lib: $(VIEWS)/bam_%.spef $(VIEWS)/bam_func_model.sdc flow/views_liberty.tcl tools/views_alone.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call views-libs,$*)" VIEWS_SPEF=$< VIEWS_MODEL_SDC=$(VIEWS)/bam_func_model.sdc \
	  VIEWS_LIBRARY=bam_$* VIEWS_CORNER=$* VIEWS_LIBERTY=$@ VIEWS_SCRIPT=flow/views_liberty.tcl \
	  $(VIEWS_SESSION) tools/views_alone.tcl > $(VIEWS)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/liberty_$*.log; exit 1; }
	grep -h 'worst slack' $(VIEWS)/liberty_$*.log

# Checks of the abstract against the final DEF and of the models against a
# full run of laypnr's timer on the routed layout. check-liberty-open-% runs
# the same comparison in openroad on the DEF. On rel30 it agreed within 1.1 ps
# on every port that it times, but it gives the 34 ports that no path reads a
# slack of one period, which the check counts as faults, so it is kept for the
# record and is no part of check-views.
check-views: check-lef check-liberty

check-lef: $(VIEWS)/bam.lef
	python3 scripts/check_lef.py $(VIEWS)/bam.lef $(VIEWS_DEF)

VIEWS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS)
check-liberty: $(foreach corner,$(VIEWS_CORNERS),check-liberty-$(corner))
check-liberty-%: $(VIEWS)/bam_%.lib $(VIEWS)/bam_%.spef $(VIEWS)/bam_func_model.sdc tools/views_alone.tcl
	CHECK_DB=$(VIEWS_DB) CHECK_LIBS="$(call views-libs,$*)" CHECK_SPEF=$(VIEWS)/bam_$*.spef \
	  CHECK_SDC=$(VIEWS)/bam_func_model.sdc CHECK_LIBERTY=$(or $(CHECK_LIBERTY),$(VIEWS)/bam_$*.lib) CHECK_CORNER=$* \
	  VIEWS_SCRIPT=scripts/check_liberty.tcl $(VIEWS_SESSION) tools/views_alone.tcl 2>&1 | grep -v '^\[\|^read \|^generated-by\|^  [A-Z]'; exit $${PIPESTATUS[0]}

check-liberty-open-%: $(VIEWS)/bam_%.lib $(VIEWS)/bam_%.spef $(VIEWS)/bam_func_model.sdc
	CHECK_LEFS="$(VIEWS_LEFS)" CHECK_LIBS="$(call views-libs,$*)" CHECK_DEF=$(VIEWS_DEF) CHECK_SPEF=$(VIEWS)/bam_$*.spef \
	  CHECK_SDC=$(VIEWS)/bam_func_model.sdc CHECK_LIBERTY=$(VIEWS)/bam_$*.lib CHECK_CORNER=$* \
	  $(VIEWS_CHECK) scripts/check_liberty.tcl

# Each check must fail on a copy of its view with known faults
check-lef-bad: $(VIEWS)/bam.lef
	mkdir -p $(VIEWS)/bad
	sed -f tests/cases/lef_faults.sed $(VIEWS)/bam.lef > $(VIEWS)/bad/bam.lef
	python3 scripts/check_lef.py $(VIEWS)/bad/bam.lef $(VIEWS_DEF) > $(VIEWS)/bad/check_lef.log 2>&1; \
	  status=$$?; cat $(VIEWS)/bad/check_lef.log; test $$status -eq 1

check-liberty-bad: $(VIEWS)/bam_SS.lib
	mkdir -p $(VIEWS)/bad
	tclsh tests/cases/liberty_faults.tcl $(VIEWS)/bam_SS.lib $(VIEWS)/bad/bam_SS.lib
	$(MAKE) --no-print-directory check-liberty-SS CHECK_LIBERTY=$(VIEWS)/bad/bam_SS.lib > $(VIEWS)/bad/check_liberty.log 2>&1; \
	  status=$$?; cat $(VIEWS)/bad/check_liberty.log; test $$status -ne 0 || exit 1; grep -q '^check_liberty: ERROR' $(VIEWS)/bad/check_liberty.log && exit 1; \
	  grep -q '^  rx_tvalid: setup' $(VIEWS)/bad/check_liberty.log && grep -q '^  txr_valid: .* hold' $(VIEWS)/bad/check_liberty.log

# A project script of laypnr on the final database, such as a planted fault
# that changes the layout before its views are made again
.PHONY: views-script
views-script:
	test -n "$(SCRIPT)"
	$(VIEWS_SESSION) $(SCRIPT)
