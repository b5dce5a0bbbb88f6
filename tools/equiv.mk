# Equivalence of the placed netlist, after scan stitching, with the RTL.
# Only exit 0 passes. The broken copy must end as not equivalent (exit 1),
# and neither no answer (2) nor a refusal counts as found.
.PHONY: equiv equiv-bad
equiv: place
	LANES=$(LANES) THREADS=$(THREADS) $(PIN) tools/equiv.sh $(abspath $(LAYOUT_RESULTS))/3_place.odb $(BUILD)/synth/stages $(BUILD)/equiv

equiv-bad: place
	LANES=$(LANES) THREADS=$(THREADS) $(PIN) tools/equiv.sh $(abspath $(LAYOUT_RESULTS))/3_place.odb $(BUILD)/synth/stages $(BUILD)/equiv-bad --break; \
	  test $$? -eq 1
