# Flat timing across the hierarchy

# Times the routed top with each partition copy linked in from its own netlist and parasitics, at SS and FF
# in every mode. Sign-off times the top against the partition's Liberty view and leaves this out.
# The target fails only when a session can't run. Slack misses are printed as MISS lines.
FLAT_CORNERS ?= SS FF

.PHONY: flat-timing
flat-timing: cells
	FLAT_THREADS=$(THREADS) tools/flat_timing.sh $(FLAT_CORNERS)
