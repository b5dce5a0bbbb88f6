# Tool commands of the flow, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis at the slow corner, with the macros' views read last
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= LVT RVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(SYNTH_LIB_DIR)/$(macro).lib)

# DFFHQx4 has no scan twin, and the flow's own bars stay
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(1) netlist, $(2) lanes, $(3) report folder, $(4) sources (default: the RTL)
define synthesize
	mkdir -p $(3) $(3)/stages
	SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(2) SYNTH_RTL="$(or $(4),$(RTL))" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(3) SYNTH_STAGES=$(3)/stages \
	$(PIN) $(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
endef

# The layout flow, OpenROAD-flow-scripts run by laypnr
LAYOUT_MAKE = $(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(LAYOUT_VARS)

# Database to DEF, for sign-off and the floorplan check
# $(1) database, $(2) DEF
define write-def
	$(PIN) $(LAYPNR) -exit -no_init -threads $(THREADS) <(echo "read_db $(1); write_def $(2)") > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Timing and counts of a saved stage
# $(1) database, $(2) report folder, $(3) 1 once the tree is built,
# $(4) placement or extracted parasitics
define report-stage
	mkdir -p $(2)
	REPORT_DB=$(1) REPORT_SDC=$(FUNC_SDC) REPORT_DIR=$(2) REPORT_CLOCKED=$(or $(3),0) REPORT_PARASITICS=$(or $(4),placement) \
	REPORT_SLOW_LIBS="$(call report-libs,SS)" REPORT_TYPICAL_LIBS="$(call report-libs,TT)" REPORT_FAST_LIBS="$(call report-libs,FF)" \
	$(PIN) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_timing.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	cat $(2)/summary.txt
endef
report-libs = $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib.gz) \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SYNTH_MACRO_LIBS)

# Legality of a saved stage: cells, macros and supplies
# $(1) database, $(2) log
define check-stage
	CHECK_DB=$(1) $(PIN) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_stage.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	tail -1 $(2)
endef

# A Tcl script of the project run by the layout tool on a saved database
LAYOUT_TCL = $(PIN) $(LAYPNR) -exit -no_init -threads $(THREADS)
