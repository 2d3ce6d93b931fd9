# xpic_tx build

SHELL := /bin/bash
CONFIG := signoff/xpic_tx.toml
SIGNOFF_CORES ?= 8

.PHONY: help ci bench bench-taps bench-sram-x reset-x function early signoff clean picture picture-routed sources

help:
	@echo "make bench         testbench runs on the RTL"
	@echo "make bench-taps    the testbench at one, two and three taps"
	@echo "make bench-sram-x  the testbench with SRAM models that return unknown data on a collision"
	@echo "make reset-x       four-state reset simulation"
	@echo "make function      sign-off function checks on the RTL"
	@echo "make place         the flow through detailed placement"
	@echo "make early         sign-off constraint checks on the placed database"
	@echo "make eco-room      setup room for the index rounding ECO on STAGE (placed unless given)"
	@echo "make ci            what continuous integration runs"
	@echo "make handoff       hand-off views of the revision in FLOW_BUILD, and their check"
	@echo "make eco           the ECO revision: patched synthesis, ECO stage, timing repair and cell count"
	@echo "make eco-bench     testbench runs on the patched sources of the ECO revision"
	@echo "make eco-bench-taps  the testbench at one, two and three taps on the patched sources"
	@echo "make signoff       both revisions to GDS and the whole sign-off of each"

include flow/flow.mk

# Simulate
bench:
	bash scripts/run_bench.sh
	bash scripts/run_bench.sh --sram-x

bench-sram-x:
	bash scripts/run_bench.sh --sram-x

bench-taps:
	@status=0; for taps in 1 2 3; do TAPS=$$taps bash scripts/run_bench.sh || status=1; done; exit $$status

reset-x:
	bash scripts/run_reset_x.sh

# Sign-off checks that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Sign-off constraint checks on the placed database
early: $(FLOW_BUILD)/placed.odb
	signoff run $(CONFIG) -D build=$(FLOW_BUILD) --early $(FLOW_BUILD)/placed.odb --out build/signoff/early -j $(SIGNOFF_CORES)

clean:
	rm -rf build/xpic_tx build/bench build/bench_sram_x build/signoff

# Everything that continuous integration runs
ci:
	bash scripts/ci.sh

# Layout pictures of the placed and the routed design, committed under runs/
picture: $(FLOW_BUILD)/placed.odb
	DEF_DB=$(FLOW_BUILD)/placed.odb DEF_OUT=$(FLOW_BUILD)/placed.def openroad -exit -no_init -threads 2 scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_BUILD)/placed.def -rd png=runs/xpic_tx_placed.png -rd size=720

picture-routed: $(FLOW_BUILD)/xpic_tx.gds
	klayout -zz -r scripts/routed_picture.py -rd gds=$(FLOW_BUILD)/xpic_tx.gds -rd png=runs/xpic_tx_routed.png -rd size=720

# Feed points of the met5 straps for the drop analysis, committed under signoff/
sources: $(FLOW_BUILD)/pdn.odb
	SOURCES_DB=$(FLOW_BUILD)/pdn.odb SOURCES_OUT=signoff/xpic_tx.sources.toml openroad -exit -no_init -threads 1 scripts/power_sources.tcl

# Every stage to GDS for both revisions, then the whole sign-off and the own checks of each.
# The base revision is signed off first, so that a failing ECO stage leaves its result.
signoff: finish
	bash scripts/signoff.sh signoff/xpic_tx.toml $(FLOW_BUILD); base=$$?; \
	$(MAKE) --no-print-directory eco-synth eco-stage && \
	bash scripts/signoff.sh signoff/xpic_tx_eco.toml $(ECO_BUILD) $(FLOW_BUILD); eco=$$?; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ]
