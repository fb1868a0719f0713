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
-include tools/spare.mk
-include tools/metal.mk
-include tools/compact.mk

.PHONY: help ci function bench eco-bench mutants coverage early docs signoff bist-netlist handoff check-handoff

help:
	@echo "make ci         landing checks: bench, coverage and mutants, layout to global placement, equivalence, early sign-off, floorplan check"
	@echo "make synth      synthesized netlist in build/synth"
	@echo "make place      floorplan, scan flop swap, power grid and placement in build/flow"
	@echo "make gds        chains, clock trees, routing, final views and GDS in build/flow"
	@echo "make signoff    rebuild release 1.0, the ECO of revision 2, the speed grade, the spare cell base, revision 3 and the area derivative to GDS and hand-off views, run the whole sign-off of the six with --record and the own checks (RELEASE=1: --release against the record)"
	@echo "make compact-gds  area derivative rda_compact: revision 3 laid out by the whole flow in the smaller outline, spare clusters after global placement, in build/compact/flow"
	@echo "make spare-gds  spare cell base rda_spare: clusters of spare cells in revision 2's routed layout, tie nets routed with every other wire held, fill and GDS in build/spare"
	@echo "make metal-gds  revision 3 (rda_metal): the fix on the base's spares, its nets routed with every other wire held, timing checked, GDS in build/metal"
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

# Release 1.0 is built first, then the ECO of revision 2 on its layout, the speed grade and the spare cell
# base on revision 2's, revision 3 as a metal change of the base, and the area derivative from revision 3's
# synthesis. Revision 3 and the derivative are built inside the recipe, the derivative beside the first
# sign-off runs, so that a failure of their builds or checks leaves the other configurations' sign-off
# running. The sign-off runs go side by side, each in its own folder, and so do the project's checks of the
# six layouts; each log is shown when its run ends. The derivative comes last and takes the free slot of
# the second group.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_CONFIGS := rda:$(CONFIG) rda_eco:$(ECO_CONFIG) rda_9600:$(GRADE_CONFIG) rda_spare:$(SPARE_CONFIG) rda_metal:$(METAL_CONFIG) \
  rda_compact:$(COMPACT_CONFIG)

# The layouts are built by then, and the check runs must not walk the stages' stamps together, which
# each rewrites: one such run stopped on the other's half-written stamp.
HOLD_LAYOUTS = -o $(FLOW_BUILD)/final.def -o $(BUILD)/eco/flow/final.def -o $(BUILD)/grade/flow/final.def \
  -o $(SPARE_FLOW)/final.def -o $(METAL_FLOW)/final.def -o $(COMPACT_FLOW)/final.def
CHECK_GROUPS := checks:"check-chains own-checks check-handoff bist-netlist" \
  eco-checks:"eco-checks check-handoff-eco eco-views eco-equiv eco-equiv-bad" \
  grade-checks:"grade-checks check-handoff-9600 grade-views grade-equiv grade-equiv-bad" \
  spare-checks:"spare-checks check-handoff-spare spare-views spare-equiv spare-equiv-bad" \
  metal-checks:"metal-checks check-handoff-metal metal-views metal-masks metal-registers metal-equiv metal-equiv-bad \
    metal-netlist-bench metal-netlist-bench-bad" \
  compact-checks:"compact-checks check-handoff-compact compact-equiv compact-equiv-bad compact-netlist-bench compact-netlist-bench-bad"
# At most SIGNOFF_PARALLEL runs go at once: five whole sign-offs side by side ran the machine's 47 GB out
# of memory, and the kernel ended one of them.
SIGNOFF_PARALLEL ?= 3
signoff: gds handoff-chains handoff eco-gds handoff-eco grade-gds handoff-9600 spare-gds handoff-spare
	@mkdir -p $(SIGNOFF_LOGS); status=0; rm -f $(SIGNOFF_LOGS)/*.status; \
	$(MAKE) --no-print-directory metal-gds handoff-metal > $(SIGNOFF_LOGS)/metal-build.log 2>&1 || \
	  { status=1; echo "revision 3's layout or views failed to build:"; tail -20 $(SIGNOFF_LOGS)/metal-build.log; }; \
	{ $(MAKE) --no-print-directory compact-gds handoff-compact > $(SIGNOFF_LOGS)/compact-build.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/compact-build.status; } & \
	for entry in $(SIGNOFF_CONFIGS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
	  name=$${entry%%:*}; \
	  if [ $$name = rda_compact ]; then \
	    while [ ! -f $(SIGNOFF_LOGS)/compact-build.status ]; do sleep 10; done; \
	    if [ "$$(cat $(SIGNOFF_LOGS)/compact-build.status)" != 0 ]; then \
	      echo "the area derivative's layout or views failed to build:"; tail -20 $(SIGNOFF_LOGS)/compact-build.log; \
	      echo 1 > $(SIGNOFF_LOGS)/$$name.status; : > $(SIGNOFF_LOGS)/$$name.log; continue; \
	    fi; \
	  fi; \
	  { signoff run $${entry#*:} -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status; } & \
	done; wait; \
	for entry in $(SIGNOFF_CONFIGS); do \
	  name=$${entry%%:*}; cat $(SIGNOFF_LOGS)/$$name.log; [ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	for entry in $(CHECK_GROUPS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
	  name=$${entry%%:*}; targets=$${entry#*:}; \
	  { $(MAKE) -k --no-print-directory $(HOLD_LAYOUTS) $$targets > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status; } & \
	done; wait; \
	for entry in $(CHECK_GROUPS); do \
	  name=$${entry%%:*}; cat $(SIGNOFF_LOGS)/$$name.log; [ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	exit $$status
