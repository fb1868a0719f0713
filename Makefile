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
-include tools/eco_equiv.mk
-include tools/grade.mk
-include tools/compact.mk

.PHONY: help ci bench-source function bench mutants coverage early docs signoff bist-netlist handoff check-handoff

help:
	@echo "make ci         landing checks: bench, coverage and mutants, layout to global placement, equivalence, early sign-off, floorplan check"
	@echo "make synth      synthesized netlist in build/synth"
	@echo "make place      floorplan, scan flop swap, power grid and placement in build/flow"
	@echo "make gds        chains, clock trees, routing, final views and GDS in build/flow"
	@echo "make signoff    rebuild the release, the speed grade and the area derivative to GDS and hand-off views, run the whole sign-off of the three with --record and the own checks (RELEASE=1: --release against the record)"
	@echo "make grade-gds  speed grade rda_9600: threshold swaps and repair on the release's routed layout, fill, netlist and GDS in build/grade/flow"
	@echo "make handoff-9600  hand-off views of the speed grade in build/handoff-9600; make check-handoff-9600 checks them, make grade-views compares the LEF with the release's"
	@echo "make compact-gds  area derivative rda_compact: the whole flow in the smaller outline, spare clusters after global placement, in build/compact/flow"
	@echo "make model      protocol models (outside CI)"
	@echo "make bist-netlist  BIST through the TAP on the final netlist, fault-free and with one stuck bit"
	@echo "make handoff    hand-off views of the final layout in build/handoff: GDS, netlists, LEF, Liberty, SPEF, SDC, chains"
	@echo "make check-handoff  a check of each hand-off view, each seen to refuse a faulty copy"

# The bench of the current revision: the released bench with the bench patches of revisions 2, 3 and 4,
# applied in that order to a copy. The bench files of the design files name the copy.
BENCH_SRC := $(BUILD)/bench/src
BENCH_PATCHES := eco/bench.patch metal/bench.patch revision4/bench.patch
bench-source: $(BENCH_SRC)/applied.sha
$(BENCH_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(wildcard tb/*.sv tb/*.mk tb/models/*.sv)) $(BENCH_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BENCH_SRC)/applied.sha: $(BENCH_SRC)/inputs.sha
	@rm -rf $(BENCH_SRC)/tb
	@cp -r tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "bench-source: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "bench-source: $(words $(BENCH_PATCHES)) bench patches applied in $(BENCH_SRC)"

# testbench, coverage and mutants in one sign-off run
function: bench-source
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-function

bench: bench-source
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-bench

mutants: bench-source
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage: bench-source
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff-coverage

docs:
	python3 doc/check_docs.py doc/*.rst model/README.rst README.rst

early: gpl bench-source
	signoff run $(CONFIG) --early $(BUILD)/flow/4_gpl.def -j $(JOBS) --out $(BUILD)/signoff-early

ci:
	bash .ci/checks

# every level from the netlist to GDS and the hand-off views, then the whole sign-off and the checks that
# it does not make. The run records its figures in runs/signoff.csv; with RELEASE=1 it applies the release
# bars instead and compares its figures with that record.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)

# The release is built first, then the speed grade on its routed layout. The area derivative is built inside
# the recipe, beside the first sign-off runs, so that a failure of its build or checks leaves the other
# configurations' sign-off running. The sign-off runs go side by side, each in its own folder, and so do
# the project's checks of the three layouts; each log is shown when its run ends.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_CONFIGS := rda:$(CONFIG) rda_9600:$(GRADE_CONFIG) rda_compact:$(COMPACT_CONFIG)

# The layouts are built by then, and the check runs must not walk the stages' stamps together, which
# each rewrites: one such run stopped on the other's half-written stamp.
HOLD_LAYOUTS = -o $(FLOW_BUILD)/final.def -o $(BUILD)/grade/flow/final.def -o $(COMPACT_FLOW)/final.def
CHECK_GROUPS := checks:"check-chains own-checks check-handoff bist-netlist" \
  grade-checks:"grade-checks check-handoff-9600 grade-views grade-equiv grade-equiv-bad" \
  compact-checks:"compact-checks check-handoff-compact compact-equiv compact-equiv-bad compact-netlist-bench"
# At most SIGNOFF_PARALLEL runs go at once: five whole sign-offs side by side ran the machine's 47 GB out
# of memory, and the kernel ended one of them.
SIGNOFF_PARALLEL ?= 3
signoff: bench-source gds handoff-chains handoff grade-gds handoff-9600
	@mkdir -p $(SIGNOFF_LOGS); status=0; rm -f $(SIGNOFF_LOGS)/*.status; \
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
