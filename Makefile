# rathenow-rda block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
CONFIG := signoff/rda.toml
JOBS ?= 8
THREADS ?= 8

export BUILD THREADS

include tools/synth.mk
include tools/flow.mk
-include tools/bench.mk
-include tools/equiv.mk
-include model/model.mk
-include tools/checks.mk
-include tools/bist.mk
-include tools/handoff.mk
-include tools/mutant_equiv.mk
-include tools/eco.mk
-include tools/eco_equiv.mk
-include tools/grade.mk

.PHONY: help ci function bench eco-bench mutants coverage early docs signoff bist-netlist handoff check-handoff

help:
	@echo "make ci         landing checks: bench, coverage and mutants, layout to global placement, equivalence, early sign-off, floorplan check"
	@echo "make synth      synthesized netlist in build/synth"
	@echo "make place      floorplan, scan flop swap, power grid and placement in build/flow"
	@echo "make gds        chains, clock trees, routing, final views and GDS in build/flow"
	@echo "make signoff    rebuild release 1.0, the ECO of revision 2 and the speed grade to GDS and hand-off views, run the whole sign-off of the three with --record and the own checks (RELEASE=1: --release against the record)"
	@echo "make eco-gds    revision 2: the patched RTL synthesized, its changed cones copied into release 1.0's routed layout, routed, filled and streamed in build/eco"
	@echo "make handoff-eco  hand-off views of revision 2 in build/handoff-eco; make check-handoff-eco checks them, make eco-views compares them with release 1.0's"
	@echo "make grade-gds  speed grade rda_9600: threshold swaps and repair on revision 2's routed layout, fill, netlist and GDS in build/grade/flow"
	@echo "make handoff-9600  hand-off views of the speed grade in build/handoff-9600; make check-handoff-9600 checks them, make grade-views compares the LEF with release 1.0's"
	@echo "make model      protocol models (outside CI)"
	@echo "make bist-netlist  BIST through the TAP on the final netlist, fault-free and with one stuck bit"
	@echo "make handoff    hand-off views of the final layout in build/handoff: GDS, netlists, LEF, Liberty, SPEF, SDC, chains"
	@echo "make check-handoff  a check of each hand-off view, each seen to refuse a faulty copy"

# testbench, coverage and mutants in one sign-off run
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-function

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-bench

# the patched RTL and bench of revision 2
eco-bench: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-eco-bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff-coverage

docs:
	python3 doc/check_docs.py doc/*.rst model/README.rst README.rst

early: gpl
	signoff run $(CONFIG) --early $(BUILD)/flow/4_gpl.def -j $(JOBS) --out $(BUILD)/signoff-early

ci:
	bash .ci/checks

# every level from the netlist to GDS and the hand-off views, then the whole sign-off and the checks that
# it does not make. The run records its figures in runs/signoff.csv; with RELEASE=1 it applies the release
# bars instead and compares its figures with that record.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)

# Release 1.0 is built first, then the ECO of revision 2 on its layout and the speed grade on revision
# 2's. The three sign-off runs go side by side, each in its own folder, and so do the project's checks of
# the three layouts; each log is shown when its run ends.
SIGNOFF_LOGS := $(BUILD)/signoff-logs

# The layouts are built by then, and the check runs must not walk the stages' stamps together, which
# each rewrites: one such run stopped on the other's half-written stamp.
HOLD_LAYOUTS = -o $(FLOW_BUILD)/final.def -o $(BUILD)/eco/flow/final.def -o $(BUILD)/grade/flow/final.def
signoff: gds handoff-chains handoff eco-gds handoff-eco grade-gds handoff-9600
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rda.log 2>&1 & release=$$!; \
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rda_eco.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rda_9600.log 2>&1 & grade=$$!; \
	wait $$release || status=1; cat $(SIGNOFF_LOGS)/rda.log; \
	wait $$eco || status=1; cat $(SIGNOFF_LOGS)/rda_eco.log; \
	wait $$grade || status=1; cat $(SIGNOFF_LOGS)/rda_9600.log; \
	$(MAKE) -k --no-print-directory $(HOLD_LAYOUTS) check-chains own-checks check-handoff bist-netlist > $(SIGNOFF_LOGS)/checks.log 2>&1 & release=$$!; \
	$(MAKE) -k --no-print-directory $(HOLD_LAYOUTS) eco-checks check-handoff-eco eco-views eco-equiv eco-equiv-bad > $(SIGNOFF_LOGS)/eco-checks.log 2>&1 & eco=$$!; \
	$(MAKE) -k --no-print-directory $(HOLD_LAYOUTS) grade-checks check-handoff-9600 grade-views grade-equiv grade-equiv-bad > $(SIGNOFF_LOGS)/grade-checks.log 2>&1 & grade=$$!; \
	wait $$release || status=1; cat $(SIGNOFF_LOGS)/checks.log; \
	wait $$eco || status=1; cat $(SIGNOFF_LOGS)/eco-checks.log; \
	wait $$grade || status=1; cat $(SIGNOFF_LOGS)/grade-checks.log; \
	exit $$status
