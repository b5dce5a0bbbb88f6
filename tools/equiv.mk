# Equivalence in two steps: the synthesized netlist against the RTL, and the
# placed (or, once built, the final) netlist against the synthesized one,
# gate to gate. Only exit 0 passes. A bad case must end as not equivalent
# (exit 1), and neither no answer (2) nor a refusal counts as found.
.PHONY: equiv equiv-synth equiv-synth-bad equiv-layout equiv-layout-bad
equiv: equiv-synth equiv-layout

EQUIV_SYNTH_WORK ?= $(BUILD)/equiv-synth
equiv-synth: synth
	LANES=$(LANES) THREADS=$(THREADS) $(PIN) tools/equiv_synth.sh $(BUILD)/synth/bam.v $(BUILD)/synth/stages $(EQUIV_SYNTH_WORK)

equiv-synth-bad: synth
	mkdir -p $(EQUIV_SYNTH_WORK)-bad
	python3 tests/cases/equiv_synth_swap.py $(BUILD)/synth/bam.v $(EQUIV_SYNTH_WORK)-bad/broken.v > $(EQUIV_SYNTH_WORK)-bad/swap.log
	LANES=$(LANES) THREADS=$(THREADS) $(PIN) tools/equiv_synth.sh $(EQUIV_SYNTH_WORK)-bad/broken.v $(BUILD)/synth/stages $(EQUIV_SYNTH_WORK)-bad/check; \
	  test $$? -eq 1

EQUIV_DB = $(abspath $(LAYOUT_RESULTS))/$(if $(wildcard $(STAMPS)/finish-$(FINISH_HASH)),6_final,3_place).odb
equiv-layout: place
	THREADS=$(THREADS) $(PIN) tools/equiv_layout.sh $(EQUIV_DB) $(BUILD)/synth/bam.v $(BUILD)/equiv-layout

equiv-layout-bad: place
	mkdir -p $(BUILD)/equiv-layout-bad
	EQUIV_DB=$(EQUIV_DB) EQUIV_BROKEN_DB=$(abspath $(BUILD))/equiv-layout-bad/broken.odb $(LAYOUT_TCL) tests/cases/equiv_swap.tcl > $(BUILD)/equiv-layout-bad/swap.log 2>&1
	THREADS=$(THREADS) $(PIN) tools/equiv_layout.sh $(abspath $(BUILD))/equiv-layout-bad/broken.odb $(BUILD)/synth/bam.v $(BUILD)/equiv-layout-bad/check; \
	  test $$? -eq 1
