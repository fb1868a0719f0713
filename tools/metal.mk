# revision 3: a metal-only change of the spare cell base

METAL_DIR ?= $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard metal/*.patch))
METAL_CONFIG := signoff/rda_metal.toml

.PHONY: metal-source metal-synth metal-bench

# revision 2's patches first, then revision 3's, on a copy of rtl/ and tb/
metal-source: $(METAL_SRC)/applied.sha
$(METAL_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv)) $(ECO_PATCHES) $(METAL_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL_SRC)/applied.sha: $(METAL_SRC)/inputs.sha
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	@cp -r rtl tb $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "metal-source: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "metal-source: $(words $(ECO_PATCHES) $(METAL_PATCHES)) patches applied in $(METAL_SRC)"

# revision 3 synthesized with the script and constraints of release 1.0
METAL_SYNTH := $(METAL_DIR)/synth
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
metal-synth: $(METAL_SYNTH)/rda.v
$(METAL_SYNTH)/inputs.sha: metal-source FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_RTL) $(wildcard constraints/*.sdc constraints/*.tcl) tools/synth.tcl | awk '{ print $$1 }'; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL_SYNTH)/rda.v: $(METAL_SYNTH)/inputs.sha
	gatesyn tools/synth.tcl $(METAL_SYNTH) - $(THREADS) $(SYNTH_SDC) $(METAL_RTL) > $(METAL_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(METAL_SYNTH)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|slvt_share' $(METAL_SYNTH)/synth.log $(METAL_SYNTH)/vt.txt

# revision 3's RTL and bench
metal-bench: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-metal-bench

# the metal change on the spare cell base's final layout
METAL_FLOW := $(METAL_DIR)/flow
METAL_WORK := $(METAL_FLOW)/work
METAL_START := $(SPARE_FLOW)/final.def
METAL_FIX := metal/fix.txt
METAL_LAYERS ?= M2-M3 M2-M4
METAL_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -no_splash -exit

# metal_stage: stamp, log, commands
define metal_stage
	@if [ -f $@ ] && cmp -s $(1) $(1:.sha=.done); then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  mkdir -p $(METAL_FLOW)/logs; echo "$(notdir $@): $(2)"; \
	  { $(3); } > $(METAL_FLOW)/logs/$(2) 2>&1 || { tail -20 $(METAL_FLOW)/logs/$(2); exit 1; }; \
	  cp $(1) $(1:.sha=.done); \
	fi
endef

.PHONY: metal-registers metal-fix metal-check metal-layout metal-gds metal-picture metal-clusters-picture metal-fix-picture

# Registers whose next state differs between the base and the synthesized revision 3: the points of the
# ECO cone. The list is believed once the run with those registers' data inputs cut proves the rest equal.
metal-registers: ECO_RELEASE_NETLIST = $(SPARE_FLOW)/final.v
metal-registers: $(METAL_SYNTH)/rda.v $(SPARE_FLOW)/final.v
	@rm -rf $(METAL_DIR)/registers
	@$(ECO_EQUIV_JOB) --candidate $(METAL_SYNTH)/rda.v --work $(METAL_DIR)/registers
	$(call eco_eqcheck,$(METAL_DIR)/registers,,0)
	@$(ECO_EQUIV_JOB) --candidate $(METAL_SYNTH)/rda.v --work $(METAL_DIR)/registers/cut \
	  --cut $(METAL_DIR)/registers/differing.txt
	$(call eco_eqcheck,$(METAL_DIR)/registers/cut,--equivalent,0)
	@echo "metal-registers: $$(wc -l < $(METAL_DIR)/registers/registers.txt) registers in $(METAL_DIR)/registers/registers.txt"

# The fix's gates on the nearest free spares, the changed nets routed in a session that holds every
# other wire, on M2 and M3 first and up to M4 only if those do not close, and spliced in.
metal-fix: $(METAL_FLOW)/1_metal.def
# New wires keep to the areas that the base's abstract obstructs on M2 to M4, so that revision 3's abstract
# obstructs nothing that the base's leaves free.
METAL_BASE_LEF := $(SPARE_HANDOFF)/rda.lef
$(METAL_FLOW)/1_metal.sha: $(METAL_START) handoff-spare FORCE
	$(call stamp,flow/layout_load.tcl flow/metal_fix.tcl flow/held_route.tcl flow/free_areas.py flow/splice_nets.py $(METAL_FIX) \
	  $(METAL_START) $(METAL_BASE_LEF),$(FLOW_TOOL) $(METAL_LAYERS))
$(METAL_FLOW)/1_metal.def: $(METAL_FLOW)/1_metal.sha
	$(call metal_stage,$<,1_metal.log,rm -rf $(METAL_WORK) && mkdir -p $(METAL_WORK) && \
	  WORK_DIR=$(METAL_WORK) FIX_FILE=$(METAL_FIX) IN_DEF=$(METAL_START) OUT_DEF=$(METAL_WORK)/patched.def \
	    $(METAL_LAYPNR) flow/metal_fix.tcl && \
	  python3 flow/free_areas.py --lef $(METAL_BASE_LEF) --layers M2 M3 M4 --region $$(cat $(METAL_WORK)/region.txt) \
	    --out $(METAL_WORK)/blockages.txt && routed=0 && \
	  for layers in $(METAL_LAYERS); do \
	    if REPORTS_DIR=$(METAL_WORK) ROUTE_NETS=$(METAL_WORK)/changed_nets.txt ROUTE_LAYERS=$$layers BLOCKAGES=$(METAL_WORK)/blockages.txt \
	      IN_DEF=$(METAL_WORK)/patched.def OUT_DEF=$(METAL_WORK)/held.def $(METAL_LAYPNR) flow/held_route.tcl; then \
	      routed=1; echo "metal fix: routed on $$layers"; break; fi; \
	  done && [ $$routed = 1 ] && \
	  python3 flow/splice_nets.py --patched $(METAL_WORK)/patched.def --routed $(METAL_WORK)/held.def \
	    --nets $(METAL_WORK)/changed_nets.txt --out $@)
	@grep -h "^metal fix:\|^free areas:\|^held route:\|^splice:" $(METAL_FLOW)/logs/1_metal.log

# Timing, limits and antennas of the release's ECO stage in check mode alone: the change may not size or
# insert, so a miss stops here and is mended with another spare in the fix.
METAL_CHECK = CORNERS="SS FF" CLOCK_TREE_BUILT=1 DESIGN_NAME=rda NETLIST=$(METAL_SYNTH)/rda.v ECO_CHECK=1 \
  REPORTS_DIR=$(METAL_FLOW)/reports/check IN_DEF=$(METAL_FLOW)/1_metal.def $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/eco.tcl
metal-check: $(METAL_FLOW)/2_check.done
$(METAL_FLOW)/2_check.sha: $(METAL_FLOW)/1_metal.def FORCE
	$(call stamp,$(LATE_COMMON) flow/eco.tcl $<,$(FLOW_TOOL))
$(METAL_FLOW)/2_check.done: $(METAL_FLOW)/2_check.sha
	@mkdir -p $(METAL_FLOW)/logs; echo "2_check: 2_check.log"; rm -rf $(METAL_FLOW)/reports/check; \
	{ ECO_LABEL=func SDC_FILE=$(LATE_SDC) $(METAL_CHECK) && ECO_LABEL=shift SDC_FILE=constraints/rda_shift.sdc $(METAL_CHECK) && \
	  ECO_LABEL=capture SDC_FILE=constraints/rda_capture.sdc $(METAL_CHECK); } > $(METAL_FLOW)/logs/2_check.log 2>&1 \
	  || { grep -h "^eco" $(METAL_FLOW)/logs/2_check.log | tail -5; exit 1; }
	@cat $(METAL_FLOW)/reports/check/eco.txt
	@cp $< $@

# the netlist, with fill and every cell as the base has them, and the base's chain definitions
metal-layout: $(METAL_FLOW)/final.def
$(METAL_FLOW)/final.sha: $(METAL_FLOW)/2_check.done FORCE
	$(call stamp,flow/layout_load.tcl flow/layout_netlist.tcl $(METAL_FLOW)/1_metal.def $(addprefix $(SPARE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv),$(FLOW_TOOL))
$(METAL_FLOW)/final.def: $(METAL_FLOW)/final.sha
	$(call metal_stage,$<,final.log,IN_DEF=$(METAL_FLOW)/1_metal.def OUT_DEF=$@ OUT_NETLIST=$(METAL_FLOW)/final.v \
	  $(METAL_LAYPNR) flow/layout_netlist.tcl && cp $(addprefix $(SPARE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv) $(METAL_FLOW)/)

# The sign-off reads revision 3's patched sources and synthesis, which the layout itself does not need.
metal-gds: metal-synth $(METAL_FLOW)/final.gds
$(METAL_FLOW)/gds.sha: $(METAL_FLOW)/final.def FORCE
	$(call stamp,flow/gds.py $< $(FLOW_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'))
$(METAL_FLOW)/final.gds: $(METAL_FLOW)/gds.sha
	$(call metal_stage,$<,gds.log,$(PYTHON_EXE) flow/gds.py --def $(METAL_FLOW)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' --out $@)
	@tail -1 $(METAL_FLOW)/logs/gds.log

metal-picture: $(METAL_FLOW)/final.gds
	@$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) -o $(METAL_FLOW)/final.def route-picture

# revision 3's own checks on its layout; the spare check lists the spares that the fix uses
METAL_CHECKS := -o $(METAL_FLOW)/final.def FLOW_BUILD=$(METAL_FLOW) CHECKS_DIR=$(METAL_DIR)/checks BIST_DIR=$(METAL_DIR)/bist-netlist \
  SPARE_MODE=--revision
.PHONY: metal-checks handoff-metal check-handoff-metal metal-views metal-masks metal-equiv metal-equiv-bad
metal-checks: $(METAL_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-chains || status=1; \
	$(MAKE) --no-print-directory $(METAL_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(METAL_CHECKS) check-spares check-spares-bad || status=1; \
	$(MAKE) --no-print-directory $(METAL_CHECKS) bist-netlist || status=1; \
	exit $$status

METAL_HANDOFF := $(BUILD)/handoff-metal
handoff-metal: $(METAL_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(METAL_FLOW) HANDOFF_DIR=$(METAL_HANDOFF)

check-handoff-metal:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LAYOUT=$(METAL_FLOW) HANDOFF_DIR=$(METAL_HANDOFF)

# Revision 3's LEF against the base's: size and pins equal, and nothing obstructed that the base leaves
# free. A copy with one obstruction added must be refused.
metal-views:
	$(call need,metal-views,$(SPARE_HANDOFF)/rda.lef $(METAL_HANDOFF)/rda.lef)
	@$(LEF_COMPARE) --no-new-obstruction $(SPARE_HANDOFF)/rda.lef $(METAL_HANDOFF)/rda.lef | tee $(METAL_HANDOFF)/lef_compare.txt; \
	  grep -q "^PASS lef-compare" $(METAL_HANDOFF)/lef_compare.txt
	@mkdir -p $(METAL_HANDOFF)/checks/bad
	@awk '/^  OBS$$/ { obs = 1 } obs && /^ *LAYER M4 ;/ { print; print "     RECT  1 1 2 2 ;"; obs = 0; next } { print }' \
	  $(METAL_HANDOFF)/rda.lef > $(METAL_HANDOFF)/checks/bad/obstruction_added.lef
	@if $(LEF_COMPARE) --no-new-obstruction $(SPARE_HANDOFF)/rda.lef $(METAL_HANDOFF)/checks/bad/obstruction_added.lef \
	    > $(METAL_HANDOFF)/checks/bad/lef_compare.txt; then \
	  echo "metal-views: a LEF with an obstruction added passed"; exit 1; \
	else echo "metal-views: a LEF with an obstruction added refused: $$(grep -m1 '^FAIL' $(METAL_HANDOFF)/checks/bad/lef_compare.txt)"; fi

# The mask list: the GDS layers that differ between the base and revision 3, every layer below M1 equal.
# A copy of the base's GDS with one cell moved by one site must be refused.
SITE_WIDTH = $(shell awk '/^SITE / { site = 1 } site && $$1 == "SIZE" { print $$2; exit }' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef)
MASK_COMPARE = $(PYTHON_EXE) flow/compare_masks.py --threads 4
metal-masks:
	$(call need,metal-masks,$(SPARE_FLOW)/final.gds $(METAL_FLOW)/final.gds)
	@mkdir -p $(METAL_HANDOFF)/checks/bad
	$(MASK_COMPARE) --base $(SPARE_FLOW)/final.gds --changed $(METAL_FLOW)/final.gds --metal-only --report $(METAL_HANDOFF)/mask_list.txt
	$(MASK_COMPARE) --base $(SPARE_FLOW)/final.gds --moved-copy $(METAL_HANDOFF)/checks/bad/cell_moved.gds --move $(SITE_WIDTH)
	@if $(MASK_COMPARE) --base $(SPARE_FLOW)/final.gds --changed $(METAL_HANDOFF)/checks/bad/cell_moved.gds --metal-only \
	    --report $(METAL_HANDOFF)/checks/bad/mask_list.txt > $(METAL_HANDOFF)/checks/bad/mask_list.log; then \
	  echo "FAIL metal-masks: a GDS with one cell moved by one site passed"; exit 1; fi
	@grep -q '^FAIL mask-list: .* differs' $(METAL_HANDOFF)/checks/bad/mask_list.log \
	  || { echo "FAIL metal-masks: the copy was refused for another reason"; tail -1 $(METAL_HANDOFF)/checks/bad/mask_list.log; exit 1; }
	@rm -f $(METAL_HANDOFF)/checks/bad/cell_moved.gds
	@echo "metal-masks: a GDS with one cell moved refused: $$(tail -1 $(METAL_HANDOFF)/checks/bad/mask_list.log)"

# Revision 3's layout against its synthesized RTL, registers paired by name: no point may differ. A copy of
# the synthesized netlist with two inputs of one gate swapped must be refused (exit 10).
metal-equiv metal-equiv-bad: ECO_RELEASE_NETLIST = $(METAL_FLOW)/final.v
metal-equiv: $(METAL_FLOW)/final.v $(METAL_SYNTH)/rda.v
	@$(ECO_EQUIV_JOB) --candidate $(METAL_SYNTH)/rda.v --work $(METAL_DIR)/equiv
	$(call eco_eqcheck,$(METAL_DIR)/equiv,--equivalent,0)
	@echo "metal-equiv: revision 3's layout netlist equals its synthesized RTL"

metal-equiv-bad: $(METAL_FLOW)/final.v $(METAL_SYNTH)/rda.v
	@$(ECO_EQUIV_JOB) --candidate $(METAL_SYNTH)/rda.v --work $(METAL_DIR)/equiv-bad --swap-pins AO21x1_ASAP7_75t_L:A1:B
	$(call eco_eqcheck,$(METAL_DIR)/equiv-bad,--equivalent,10)
	@echo "metal-equiv-bad: the copy with swapped pins is refused"

# revision 3's cells with the clusters highlighted and the fix's new nets
metal-clusters-picture: $(METAL_FLOW)/clusters.png
$(METAL_FLOW)/clusters.png: $(METAL_FLOW)/final.def flow/spare_picture.tcl
	@IN_DEF=$< PICTURE=$(METAL_FLOW)/clusters_full.png PICTURE_NETS='metal_*' PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/spare_picture.tcl \
	  > $(METAL_FLOW)/logs/clusters_picture.log 2>&1 && convert $(METAL_FLOW)/clusters_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# the register file's corner, where the fix lies, with the routed nets of the fix
metal-fix-picture: $(METAL_FLOW)/fix.png
$(METAL_FLOW)/fix.png: $(METAL_FLOW)/final.def flow/spare_picture.tcl
	@IN_DEF=$< PICTURE=$(METAL_FLOW)/fix_full.png PICTURE_AREA="150 55 194 97" \
	  PICTURE_NETS='metal_* _07247_ _29777_ _29958_ eco2__30022_' PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/spare_picture.tcl \
	  > $(METAL_FLOW)/logs/fix_picture.log 2>&1 && convert $(METAL_FLOW)/fix_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# Revision 3's bench on revision 3's final netlist: the bench's twelve runs in the simulator at zero delay
# (the kit's cell models with their specify blocks off, no SDF), each ending BENCH PASS. The same bench
# on the base's final netlist, which has revision 2's function, must end BENCH FAIL in the registers run.
METAL_NETLIST_BENCH := $(METAL_DIR)/netlist-bench
METAL_NETLIST_SIM = timeout 900 poppy sim --top $(BENCH_TOP) -nospecify --seed 1 --threads 4 -f $(1)
define metal_bench_files
	$(call need,metal-netlist-bench,$(1) $(METAL_SRC)/tb/rda_model.sv $(METAL_SRC)/tb/rda_tb.sv tb/models/fakeregfile_128x64.sv)
	@printf '%s\n' $(KIT_MODELS) $(METAL_NETLIST_BENCH)/kit_cells.v tb/models/fakeregfile_128x64.sv $(1) \
	  $(METAL_SRC)/tb/rda_model.sv $(METAL_SRC)/tb/rda_tb.sv > $(2)
endef
.PHONY: metal-netlist-bench metal-netlist-bench-bad
$(METAL_NETLIST_BENCH)/kit_cells.v: tests/kit_cells.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 tests/kit_cells.py --out $@ $(KIT_MODELS)

metal-netlist-bench: metal-source $(METAL_FLOW)/final.v $(METAL_NETLIST_BENCH)/kit_cells.v
	$(call metal_bench_files,$(METAL_FLOW)/final.v,$(METAL_NETLIST_BENCH)/files.f)
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/+/ +/g'); \
	  $(call METAL_NETLIST_SIM,$(METAL_NETLIST_BENCH)/files.f) $$args +period_ns=$(PERIOD_NS) \
	    > $(METAL_NETLIST_BENCH)/$$run.log 2>&1 || status=1; \
	  last=$$(tail -1 $(METAL_NETLIST_BENCH)/$$run.log); \
	  echo "metal-netlist-bench: $$run: $$last"; [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL metal-netlist-bench: a run on revision 3's final netlist did not pass"; exit 1; fi; \
	echo "PASS metal-netlist-bench: $(words $(BENCH_RUNS)) runs of revision 3's bench pass on its final netlist (zero delay)"

metal-netlist-bench-bad: metal-source $(SPARE_FLOW)/final.v $(METAL_NETLIST_BENCH)/kit_cells.v
	@mkdir -p $(METAL_NETLIST_BENCH)/bad
	$(call metal_bench_files,$(SPARE_FLOW)/final.v,$(METAL_NETLIST_BENCH)/bad/files.f)
	@log=$(METAL_NETLIST_BENCH)/bad/registers.log; \
	$(call METAL_NETLIST_SIM,$(METAL_NETLIST_BENCH)/bad/files.f) +test=registers +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	last=$$(tail -1 $$log); \
	case "$$last" in \
	  "BENCH FAIL"*) echo "metal-netlist-bench-bad: the base's netlist refused: $$last, first: $$(grep -m1 '^ERROR' $$log | cut -c1-200)";; \
	  *) echo "FAIL metal-netlist-bench-bad: the base's netlist ended '$$last'"; exit 1;; \
	esac
