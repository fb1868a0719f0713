# the area derivative rda_compact: the synthesized netlist laid out by the whole flow in the smaller
# outline, with spare clusters placed after global placement

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CONFIG := signoff/rda_compact.toml
# starting utilization, at or above which the outline was set with revision 3's cells: the largest 2:1 core
# of whole rows, 340 rows (183.6 um by 91.8 um), which the later revision's cells fill to more
COMPACT_UTILIZATION ?= 0.60
COMPACT_ROWS ?= 340
# bottom edge of the macro row, in um
COMPACT_ROW_Y ?= 25.92
# the placer's target density over the uniform density of the free rows
COMPACT_DENSITY_MARGIN ?= 0.06
# the annealing after detailed placement moves no cell farther than this many rows
COMPACT_IMPROVE_ROWS ?= 10
# clusters are planned this far from the control registers after global placement: 20 um less a 6.0 um
# margin over the largest displacement of a control register from the spare stage to the final DEF
# (5.73 um with revision 4's cells)
COMPACT_SPARE_REACH ?= 14.0
COMPACT_SPARE_MOUTHS := u_intake u_sub0.u_release u_sub1.u_release u_mbist u_regfile u_reg_port u_tap u_sub0.u_queue u_sub1.u_queue u_sub0.u_tracker u_sub1.u_tracker
HOLD_REPAIR_TCL := tools/hooks/hold_repair.tcl
# the routed layout's hold repair keeps the 5 ps margin of the stages before it, since it pads nothing
COMPACT_ROUTED_HOLD_MARGIN ?= 5

COMPACT_ENV := FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) FLOORPLAN_ROWS=$(COMPACT_ROWS) MACRO_ROW_Y=$(COMPACT_ROW_Y) \
  PLACE_DENSITY_MARGIN=$(COMPACT_DENSITY_MARGIN) IMPROVE_MAX_DISPLACEMENT=$(COMPACT_IMPROVE_ROWS) HOLD_REPAIR_TCL=$(HOLD_REPAIR_TCL)
# the port buffers, which detailed placement inserts, are found on their ports' nets from the clock tree on
COMPACT_LATE_ENV := PORT_BUFFERS=net ROUTED_HOLD_MARGIN=$(COMPACT_ROUTED_HOLD_MARGIN)
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_FLOW) FLOW_NETLIST=$(SYNTH_DIR)/rda.v \
  FLOW_ENV="$(COMPACT_ENV)" LATE_ENV="$(COMPACT_LATE_ENV)" FLOW_EXTRA_INPUTS=$(HOLD_REPAIR_TCL) STITCH_IN=$(COMPACT_FLOW)/4_spare.def \
  ROUTED_REPAIR_TCL=tools/hooks/routed_repair_missed.tcl ROUTED_HOLD_MARGIN=$(COMPACT_ROUTED_HOLD_MARGIN)

.PHONY: compact-classes compact-place-classes compact-floorplan compact-gpl compact-spare compact-place compact-place-report compact-early compact-gds \
  compact-route-report compact-picture

compact-floorplan: synth
	@$(COMPACT_MAKE) floorplan
compact-gpl: synth
	@$(COMPACT_MAKE) gpl
compact-place: synth
	@$(COMPACT_MAKE) place
compact-place-report: synth
	@$(COMPACT_MAKE) place-report picture
compact-gds: synth
	@$(COMPACT_MAKE) gds
compact-route-report: compact-gds
	@$(COMPACT_MAKE) route-report route-picture

# Spare clusters after global placement, fixed where they are planned, so that detailed placement
# legalizes the other cells around them; a cluster at the mouth of each pin channel that holds release or
# intake registers, and the rest of the cover at the planned reach. The tie nets are routed with every
# other net.
COMPACT_SPARE_WORK := $(COMPACT_FLOW)/spare
compact-spare: synth
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/4_spare.def
$(COMPACT_FLOW)/4_spare.sha: $(COMPACT_FLOW)/4_gpl.def FORCE
	$(call stamp,flow/layout_load.tcl flow/spare_place.tcl flow/spare_plan.py $<,$(FLOW_TOOL) $(COMPACT_SPARE_REACH) $(COMPACT_SPARE_MOUTHS))
$(COMPACT_FLOW)/4_spare.def: $(COMPACT_FLOW)/4_spare.sha
	$(call run_stage,$<,4_spare.log,rm -rf $(COMPACT_SPARE_WORK) && SPARE_STAGE=placement WORK_DIR=$(COMPACT_SPARE_WORK) \
	  SPARE_PLAN_ARGS="--reach $(COMPACT_SPARE_REACH) --mouths $(COMPACT_SPARE_MOUTHS)" IN_DEF=$(COMPACT_FLOW)/4_gpl.def OUT_DEF=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/spare_place.tcl)
	@grep -h "^spare plan:\|^spare place:" $(COMPACT_FLOW)/logs/4_spare.log

# the placed design, with its spare clusters and port buffers, in the sign-off's early run, from a copy
# without the chain definitions, which the DEF readers of the open tools stop at
compact-early: compact-place
	@$(WITHOUT_CHAINS) $(COMPACT_FLOW)/5_place.def > $(COMPACT_FLOW)/5_place_early.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/5_place_early.def -j $(JOBS) --out $(BUILD)/signoff-compact-early

# The path classes of the speed grade, at the slow corner in the functional mode, on the derivative's first
# placement and on the release's: the north band's classes above all.
COMPACT_CLASSES := $(COMPACT_DIR)/classes
compact-place-classes: compact-place
	@mkdir -p $(COMPACT_CLASSES)
	@for layout in release:$(RELEASE_FLOW)/5_place.def compact:$(COMPACT_FLOW)/5_place.def; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  PARASITICS=placement MODE=func CORNER=SS IN_DEF=$$def SDC_FILE=constraints/rda_func.sdc OUT_FILE=$(COMPACT_CLASSES)/$${name}_place.txt \
	    $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/report_classes.tcl > $(COMPACT_CLASSES)/$${name}_place.log 2>&1 \
	    || { echo "FAIL compact-place-classes: $$name"; tail -3 $(COMPACT_CLASSES)/$${name}_place.log; exit 1; }; \
	  sed "s/^class /$$name /" $(COMPACT_CLASSES)/$${name}_place.txt; \
	done

# Global-route congestion by band on the derivative's placement and on release 1.0's, with the map's picture
CONGESTION_MAP = $(WITHOUT_CHAINS) $(1) > $(2).def && IN_DEF=$(2).def MAP_CSV=$(2).csv PICTURE=$(2).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/congestion_map.tcl \
  > $(2).log 2>&1 && python3 flow/band_congestion.py --map $(2).csv --def $(2).def --label "$(3) "
.PHONY: compact-congestion
compact-congestion: compact-place
	@mkdir -p $(COMPACT_CLASSES)
	@$(call CONGESTION_MAP,$(RELEASE_FLOW)/5_place.def,$(COMPACT_CLASSES)/release_congestion,release)
	@$(call CONGESTION_MAP,$(COMPACT_FLOW)/5_place.def,$(COMPACT_CLASSES)/compact_congestion,compact)

# the derivative's chain definitions, headed as handoff-chains heads release 1.0's, for its hand-off
COMPACT_CHAINS := $(COMPACT_DIR)/chains
.PHONY: compact-chains
compact-chains: compact-gds
	@mkdir -p $(COMPACT_CHAINS)
	@{ echo "# generated by make compact-chains from the stitched layout"; cat $(COMPACT_FLOW)/scan_chains.scandef; } > $(COMPACT_CHAINS)/rda.scandef
	@{ echo "# generated by make compact-chains from the stitched layout"; cat $(COMPACT_FLOW)/scan_chains.tsv; } > $(COMPACT_CHAINS)/rda_scan_chains.tsv
	@{ echo "# generated by make compact-chains from the stitched layout"; cat $(COMPACT_FLOW)/scan_chains_summary.tsv; } \
	  > $(COMPACT_CHAINS)/rda_scan_chains_summary.tsv

compact-picture: compact-gds
	@$(COMPACT_MAKE) -o $(COMPACT_FLOW)/final.def route-picture

# The derivative's own checks, each in folders of its own: the chain trace, the own checks, the floorplan
# check at or above its utilization with its faulty cases, the spare check at 20 um with no list of
# exceptions and its faulty twins, and BIST through the TAP on the final netlist.
COMPACT_CHECKS := -o $(COMPACT_FLOW)/final.def FLOW_BUILD=$(COMPACT_FLOW) CHECKS_DIR=$(COMPACT_DIR)/checks \
  BIST_DIR=$(COMPACT_DIR)/bist-netlist
COMPACT_FLOORPLAN_ARGS := --utilization $(shell echo "$(COMPACT_UTILIZATION) * 100" | bc) --minimum --setting $(COMPACT_UTILIZATION)
.PHONY: compact-checks compact-floorplan-check handoff-compact check-handoff-compact compact-equiv compact-equiv-bad \
  compact-netlist-bench compact-moves
compact-checks: $(COMPACT_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) check-chains || status=1; \
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) check-spares check-spares-bad || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) bist-netlist || status=1; \
	$(MAKE) --no-print-directory compact-moves || status=1; \
	exit $$status

# The floorplan check on the placed derivative with the release's faulty cases, and a floorplan of a larger
# 2:1 core (COMPACT_TWIN_ROWS rows more on top, ten sites wider for each), below 60%, must be refused.
COMPACT_TWIN_ROWS ?= 5
compact-floorplan-check:
	$(call need,compact-floorplan-check,$(COMPACT_FLOW)/5_place.def $(COMPACT_FLOW)/2_swap.def)
	@$(MAKE) --no-print-directory -o $(COMPACT_FLOW)/5_place.def -o $(COMPACT_FLOW)/2_swap.def FLOW_BUILD=$(COMPACT_FLOW) \
	  CHECK_FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)" check-floorplan
	@mkdir -p $(COMPACT_FLOW)/cases
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); rows = re.findall(r"^ROW .*$$", text, re.M); \
	  top = max(rows, key=lambda r: int(r.split()[4])); words = top.split(); step = int(words[4]) - int(sorted({int(r.split()[4]) for r in rows})[-2]); \
	  count = int(sys.argv[3]); flip = "FS" if words[5] == "N" else "N"; \
	  extra = [" ".join(words[:1] + [words[1] + "_extra%d" % n] + words[2:4] + [str(int(words[4]) + n * step), words[5] if n % 2 == 0 else flip] \
	    + words[6:7] + [str(int(words[7]) + 10 * count)] + words[8:]) for n in range(1, count + 1)]; \
	  open(sys.argv[2], "w").write(text.replace(top, top + "\n" + "\n".join(extra)))' $(COMPACT_FLOW)/2_swap.def $(COMPACT_FLOW)/cases/extra_row.def \
	  $(COMPACT_TWIN_ROWS)
	@if python3 flow/check_floorplan.py --floorplan $(COMPACT_FLOW)/cases/extra_row.def --lef $(FLOW_LEFS) --flow flow \
	    --placed $(COMPACT_FLOW)/5_place.def $(COMPACT_FLOORPLAN_ARGS) > $(COMPACT_FLOW)/cases/extra_row.log 2>&1; then \
	  echo "compact-floorplan-check: the floorplan of $(COMPACT_TWIN_ROWS) rows more passed"; exit 1; \
	elif grep -q "^FAIL utilization:" $(COMPACT_FLOW)/cases/extra_row.log; then \
	  echo "compact-floorplan-check: the floorplan of $(COMPACT_TWIN_ROWS) rows more refused: $$(grep -m1 '^FAIL utilization:' $(COMPACT_FLOW)/cases/extra_row.log)"; \
	else echo "compact-floorplan-check: the floorplan of $(COMPACT_TWIN_ROWS) rows more failed without the item 'utilization'"; exit 1; fi

# the largest displacement of a control register from the spare stage to the final DEF, which the cover's
# planned reach must leave room for
compact-moves:
	$(call need,compact-moves,$(COMPACT_FLOW)/4_spare.def $(COMPACT_FLOW)/final.def)
	@python3 flow/register_moves.py --before $(COMPACT_FLOW)/4_spare.def --after $(COMPACT_FLOW)/final.def | tee $(COMPACT_DIR)/moves.txt
	@awk -v reach=$(COMPACT_SPARE_REACH) '/^register-moves:/ { for (i = 1; i <= NF; i++) if ($$i == "largest") moved = $$(i + 1) } \
	  END { if (moved == "") { print "FAIL compact-moves: no displacement read"; exit 1 } \
	        if (reach + moved > 20.0) { printf "FAIL compact-moves: planned reach %.2f um and displacement %.2f um exceed 20 um\n", reach, moved; exit 1 } \
	        printf "compact-moves: planned reach %.2f um and largest displacement %.2f um stay within 20 um\n", reach, moved }' $(COMPACT_DIR)/moves.txt

COMPACT_HANDOFF := $(BUILD)/handoff-compact
handoff-compact: compact-gds compact-chains
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(COMPACT_FLOW) HANDOFF_DIR=$(COMPACT_HANDOFF) HANDOFF_CHAIN_DIR=$(COMPACT_CHAINS) \
	  HANDOFF_CONFIG=$(COMPACT_CONFIG)

check-handoff-compact:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LAYOUT=$(COMPACT_FLOW) HANDOFF_DIR=$(COMPACT_HANDOFF) HANDOFF_CHAIN_DIR=$(COMPACT_CHAINS) \
	  HANDOFF_CONFIG=$(COMPACT_CONFIG)

# The derivative's netlist against the synthesized netlist, registers paired by name: no point may
# differ. A copy of the synthesized netlist with two inputs of one gate swapped must be refused (exit 10).
compact-equiv compact-equiv-bad: ECO_RELEASE_NETLIST = $(COMPACT_FLOW)/final.v
compact-equiv: $(COMPACT_FLOW)/final.v $(SYNTH_DIR)/rda.v
	@$(ECO_EQUIV_JOB) --candidate $(SYNTH_DIR)/rda.v --work $(COMPACT_DIR)/equiv
	$(call eco_eqcheck,$(COMPACT_DIR)/equiv,--equivalent,0)
	@echo "compact-equiv: the derivative's netlist equals the synthesized netlist"

compact-equiv-bad: $(COMPACT_FLOW)/final.v $(SYNTH_DIR)/rda.v
	@$(ECO_EQUIV_JOB) --candidate $(SYNTH_DIR)/rda.v --work $(COMPACT_DIR)/equiv-bad --swap-pins AO21x1_ASAP7_75t_L:A1:B
	$(call eco_eqcheck,$(COMPACT_DIR)/equiv-bad,--equivalent,10)
	@echo "compact-equiv-bad: the copy with swapped pins is refused"

# The bench on the derivative's final netlist: its twelve runs and the late-announcement run in the
# simulator at zero delay (the kit's cell models with their specify blocks off, no SDF), each ending
# BENCH PASS.
NETLIST_BENCH := $(COMPACT_DIR)/netlist-bench
NETLIST_BENCH_RUNS := $(BENCH_RUNS) test=late_overlap
NETLIST_BENCH_SIM = timeout 900 poppy sim --top $(BENCH_TOP) -nospecify --seed 1 --threads 4 -f $(1)
.PHONY: compact-netlist-bench
$(NETLIST_BENCH)/kit_cells.v: tests/kit_cells.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 tests/kit_cells.py --out $@ $(KIT_MODELS)

compact-netlist-bench: bench-source $(COMPACT_FLOW)/final.v $(NETLIST_BENCH)/kit_cells.v
	$(call need,compact-netlist-bench,$(COMPACT_FLOW)/final.v $(BENCH_SRC)/tb/rda_model.sv $(BENCH_SRC)/tb/rda_tb.sv tb/models/fakeregfile_128x64.sv)
	@printf '%s\n' $(KIT_MODELS) $(NETLIST_BENCH)/kit_cells.v tb/models/fakeregfile_128x64.sv $(COMPACT_FLOW)/final.v \
	  $(BENCH_SRC)/tb/rda_model.sv $(BENCH_SRC)/tb/rda_tb.sv > $(NETLIST_BENCH)/files.f
	@status=0; for run in $(NETLIST_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/+/ +/g'); \
	  $(call NETLIST_BENCH_SIM,$(NETLIST_BENCH)/files.f) $$args +period_ns=$(PERIOD_NS) > $(NETLIST_BENCH)/$$run.log 2>&1 || status=1; \
	  last=$$(tail -1 $(NETLIST_BENCH)/$$run.log); \
	  echo "compact-netlist-bench: $$run: $$last"; [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL compact-netlist-bench: a run on the derivative's final netlist did not pass"; exit 1; fi; \
	echo "PASS compact-netlist-bench: $(words $(NETLIST_BENCH_RUNS)) runs of the bench pass on the derivative's final netlist (zero delay)"

# the spare clusters (mix, rows, ties, the distance rule at 20 um with no list of exceptions) and their
# faulty twins
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_CHECK = timeout 300 python3 flow/check_spares.py --lef $(CHECK_LEFS) --base
.PHONY: check-spares check-spares-bad
check-spares: check-layout
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call expect_pass,spares,$(SPARE_CHECK_DIR)/spares.log,$(SPARE_CHECK) --def $(CHECK_DEF) --report $(SPARE_CHECK_DIR)/spares.rpt)

# one cluster taken out, and one spare input moved off its tie-low net
check-spares-bad: check-layout
	@mkdir -p $(CHECKS_BAD)
	@timeout 300 python3 flow/spare_faults.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --out $(CHECKS_BAD)
	$(call expect_refusal,spares: distance,$(CHECKS_BAD)/no_cluster.log,$(SPARE_CHECK) --def $(CHECKS_BAD)/no_cluster.def)
	$(call expect_refusal,spares: tie,$(CHECKS_BAD)/untied_input.log,$(SPARE_CHECK) --def $(CHECKS_BAD)/untied_input.def)
	@rm -f $(CHECKS_BAD)/no_cluster.def $(CHECKS_BAD)/untied_input.def

# the derivative's cells with the spare clusters highlighted
.PHONY: compact-clusters-picture
compact-clusters-picture: $(COMPACT_FLOW)/clusters.png
$(COMPACT_FLOW)/clusters.png: $(COMPACT_FLOW)/final.def flow/spare_picture.tcl
	@IN_DEF=$< PICTURE=$(COMPACT_FLOW)/clusters_full.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/spare_picture.tcl > $(COMPACT_FLOW)/logs/clusters_picture.log 2>&1 && \
	  convert $(COMPACT_FLOW)/clusters_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# The first two iterations of detailed routing on the derivative's global routes and on release 1.0's, with
# the router's markers after the first repair iteration: M4 at the east edge, where the register port and
# TAP pins stand closer at the new height.
COMPACT_FIRST_ROUTE := $(COMPACT_DIR)/first-route
.PHONY: compact-first-route
compact-first-route: compact-gds
	@for layout in release:$(RELEASE_FLOW)/7_grt.def:$(FLOW_NETLIST):193.86:96.93 compact:$(COMPACT_FLOW)/7_grt.def:$(SYNTH_DIR)/rda.v:183.6:91.8; do \
	  name=$$(echo $$layout | cut -d: -f1); def=$$(echo $$layout | cut -d: -f2); netlist=$$(echo $$layout | cut -d: -f3); \
	  mkdir -p $(COMPACT_FIRST_ROUTE)/$$name; \
	  REPORTS_DIR=$(COMPACT_FIRST_ROUTE)/$$name IN_DEF=$$def DESIGN_NAME=rda NETLIST=$$netlist SDC_FILE=$(LATE_SDC) \
	    $(LAYPNR) -threads 4 -no_splash -exit flow/first_route.tcl > $(COMPACT_FIRST_ROUTE)/$$name/first_route.log 2>&1 \
	    || { echo "FAIL compact-first-route: $$name"; tail -3 $(COMPACT_FIRST_ROUTE)/$$name/first_route.log; exit 1; }; \
	  echo "$$name: $$(grep -m1 'Number of violations' $(COMPACT_FIRST_ROUTE)/$$name/first_route.log)"; \
	  python3 flow/drc_markers.py --report $(COMPACT_FIRST_ROUTE)/$$name/drc.rpt-1.rpt \
	    --die $$(echo $$layout | cut -d: -f4) $$(echo $$layout | cut -d: -f5) || exit 1; \
	done

# the same classes after routing, on extracted wires, against the release's layout
compact-classes: compact-gds
	@mkdir -p $(COMPACT_CLASSES)
	@for layout in release:$(RELEASE_FLOW)/final.def compact:$(COMPACT_FLOW)/final.def; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  IN_DEF=$$def OUT_SPEF=$(COMPACT_CLASSES)/$$name.spef $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/extract_final.tcl \
	    > $(COMPACT_CLASSES)/$$name.extract.log 2>&1 || { echo "FAIL compact-classes: extraction of $$def"; exit 1; }; \
	  MODE=func CORNER=SS IN_DEF=$$def SDC_FILE=constraints/rda_func.sdc SPEF=$(COMPACT_CLASSES)/$$name.spef \
	    OUT_FILE=$(COMPACT_CLASSES)/$${name}_final.txt $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/report_classes.tcl \
	    > $(COMPACT_CLASSES)/$${name}_final.log 2>&1 || { echo "FAIL compact-classes: $$name"; tail -3 $(COMPACT_CLASSES)/$${name}_final.log; exit 1; }; \
	  sed "s/^class /$$name /" $(COMPACT_CLASSES)/$${name}_final.txt; \
	done
