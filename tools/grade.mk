# speed grade rda_9600: clk at 1.2 GHz, a timing ECO of the release's routed layout

GRADE_DIR ?= $(BUILD)/grade
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_CONFIG := signoff/rda_9600.toml
GRADE_CONSTRAINTS := constraints/rda_9600
GRADE_FLOW_SDC := flow/rda_9600_flow.sdc
GRADE_START := $(RELEASE_FLOW)/final.def
GRADE_SETUP_MARGIN ?= 25
GRADE_PERIOD := 0.833

# The grade's sessions read the platform through a run-time copy whose sequential cells are the clock
# sessions' view of the clock gates, so that the flow times the gated registers in shift and capture as
# sign-off does. Everything else in it links to the platform.
GRADE_PLATFORM := $(GRADE_DIR)/platform
GRADE_SEQ := $(foreach vt,LVT SLVT,$(foreach corner,SS FF TT,$(GRADE_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(GRADE_PLATFORM)/links.done: tools/grade.mk
	@rm -rf $(GRADE_PLATFORM) && mkdir -p $(GRADE_PLATFORM)/lib/NLDM
	@for entry in $(PLATFORM_DIR)/*; do [ $$(basename $$entry) = lib ] || ln -s $$entry $(GRADE_PLATFORM)/; done
	@for entry in $(PLATFORM_DIR)/lib/NLDM/*; do \
	  case $$(basename $$entry) in asap7sc7p5t_SEQ_*) ;; *) ln -s $$entry $(GRADE_PLATFORM)/lib/NLDM/;; esac; \
	done
	@touch $@
$(GRADE_SEQ): $(GRADE_PLATFORM)/lib/NLDM/%: $(PLATFORM_DIR)/lib/NLDM/% tools/checks.mk $(GRADE_PLATFORM)/links.done
	$(clock_gate_view)
.PHONY: grade-platform
grade-platform: $(GRADE_SEQ)

GRADE_LAYPNR = PLATFORM_DIR=$(GRADE_PLATFORM) CLOCK_TREE_BUILT=1 DESIGN_NAME=rda NETLIST=$(SYNTH_DIR)/rda.v CORNERS="SS FF" \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit

# grade_stage: stamp, log, commands
define grade_stage
	@if [ -f $@ ] && cmp -s $(1) $(1:.sha=.done); then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  mkdir -p $(GRADE_FLOW)/logs; echo "$(notdir $@): $(2)"; \
	  { $(3); } > $(GRADE_FLOW)/logs/$(2) 2>&1 || { tail -20 $(GRADE_FLOW)/logs/$(2); exit 1; }; \
	  cp $(1) $(1:.sha=.done); \
	fi
endef

.PHONY: grade-vt grade-eco grade-layout grade-gds grade-picture grade-classes grade-bench grade-checks

# threshold swaps in place on the release's routed layout, up to the setup margin at the slow corner
grade-vt: $(GRADE_FLOW)/1_vt.def
$(GRADE_FLOW)/1_vt.sha: $(GRADE_START) $(GRADE_SEQ) FORCE
	$(call stamp,$(FLOW_COMMON) $(GRADE_FLOW_SDC) $(wildcard $(GRADE_CONSTRAINTS)/*) $(GRADE_SEQ) flow/vt_swap.tcl $(GRADE_START),$(FLOW_TOOL) margin $(GRADE_SETUP_MARGIN))
$(GRADE_FLOW)/1_vt.def: $(GRADE_FLOW)/1_vt.sha
	$(call grade_stage,$<,1_vt.log,SETUP_MARGIN=$(GRADE_SETUP_MARGIN) SDC_FILE=$(GRADE_FLOW_SDC) REPORTS_DIR=$(GRADE_FLOW)/reports/vt \
	  IN_DEF=$(GRADE_START) OUT_DEF=$@ $(GRADE_LAYPNR) flow/vt_swap.tcl)
	@grep -h "^vt swap:" $(GRADE_FLOW)/logs/1_vt.log

# the release's ECO repair stage in the grade's constraints: the union of the modes, shift and capture
GRADE_REPAIR = REPORTS_DIR=$(GRADE_FLOW)/reports/eco $(GRADE_LAYPNR) flow/eco.tcl
grade-eco: $(GRADE_FLOW)/2_eco.def
$(GRADE_FLOW)/2_eco.sha: $(GRADE_FLOW)/1_vt.def FORCE
	$(call stamp,$(FLOW_COMMON) $(GRADE_FLOW_SDC) $(wildcard $(GRADE_CONSTRAINTS)/*) $(GRADE_SEQ) flow/eco.tcl $<,$(FLOW_TOOL))
$(GRADE_FLOW)/2_eco.def: $(GRADE_FLOW)/2_eco.sha
	$(call grade_stage,$<,2_eco.log,rm -rf $(GRADE_FLOW)/reports/eco && \
	  ECO_LABEL=func SDC_FILE=$(GRADE_FLOW_SDC) IN_DEF=$(GRADE_FLOW)/1_vt.def OUT_DEF=$(@:.def=_func.def) $(GRADE_REPAIR) && \
	  ECO_LABEL=shift SDC_FILE=$(GRADE_CONSTRAINTS)/rda_shift.sdc IN_DEF=$(@:.def=_func.def) OUT_DEF=$(@:.def=_shift.def) $(GRADE_REPAIR) && \
	  ECO_LABEL=capture SDC_FILE=$(GRADE_CONSTRAINTS)/rda_capture.sdc IN_DEF=$(@:.def=_shift.def) OUT_DEF=$@ $(GRADE_REPAIR) && \
	  { cmp -s $(GRADE_FLOW)/1_vt.def $@ || \
	    ECO_LABEL=func_after_repair ECO_CHECK=1 SDC_FILE=$(GRADE_FLOW_SDC) IN_DEF=$@ $(GRADE_REPAIR); })
	@cat $(GRADE_FLOW)/reports/eco/eco.txt

# fill, the netlist and the chain definitions, which the grade keeps from the release
grade-layout: $(GRADE_FLOW)/final.def
GRADE_CHAINS := $(addprefix $(RELEASE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv)
$(GRADE_FLOW)/final.sha: $(GRADE_FLOW)/2_eco.def FORCE
	$(call stamp,$(FLOW_COMMON) $(GRADE_FLOW_SDC) $(GRADE_SEQ) flow/route.tcl $< $(GRADE_CHAINS),$(FLOW_TOOL))
$(GRADE_FLOW)/final.def: $(GRADE_FLOW)/final.sha
	$(call grade_stage,$<,final.log,ROUTE_STEP=final REPORTS_DIR=$(GRADE_FLOW)/reports/final IN_DEF=$(GRADE_FLOW)/2_eco.def \
	  OUT_DEF=$@ OUT_NETLIST=$(GRADE_FLOW)/final.v SDC_FILE=$(GRADE_FLOW_SDC) $(GRADE_LAYPNR) flow/route.tcl && \
	  $(WITHOUT_CHAINS) -i $@ && cp $(GRADE_CHAINS) $(GRADE_FLOW)/)

grade-gds: $(GRADE_FLOW)/final.gds
$(GRADE_FLOW)/gds.sha: $(GRADE_FLOW)/final.def FORCE
	$(call stamp,flow/gds.py $< $(FLOW_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'))
$(GRADE_FLOW)/final.gds: $(GRADE_FLOW)/gds.sha
	$(call grade_stage,$<,gds.log,$(PYTHON_EXE) flow/gds.py --def $(GRADE_FLOW)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' --out $@)
	@tail -1 $(GRADE_FLOW)/logs/gds.log

grade-picture: $(GRADE_FLOW)/final.gds
	@$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) -o $(GRADE_FLOW)/final.def route-picture

# worst setup path of each path class in every mode at both corners, on the release's layout and on the
# grade's, with the clock gates as sign-off reads them
GRADE_CLASSES := $(GRADE_DIR)/classes
GRADE_CLASS_MODES := func capture mbist tap
# classes_session: layout name, DEF, mode, corner
classes_session = MODE=$(3) CORNER=$(4) IN_DEF=$(2) SDC_FILE=$(GRADE_CONSTRAINTS)/rda_$(3).sdc SPEF=$(GRADE_CLASSES)/$(1).spef \
  SEQ_LIBERTY_DIR=$(GRADE_PLATFORM)/lib/NLDM OUT_FILE=$(GRADE_CLASSES)/$(1)_$(3)_$(4).txt $(LAYPNR) -threads 2 -no_splash -exit \
  flow/report_classes.tcl > $(GRADE_CLASSES)/$(1)_$(3)_$(4).log 2>&1
grade-classes: $(GRADE_FLOW)/final.def $(GRADE_SEQ)
	@mkdir -p $(GRADE_CLASSES)
	@for layout in release:$(GRADE_START) grade:$(GRADE_FLOW)/final.def; do \
	  name=$${layout%%:*}; def=$${layout#*:}; \
	  IN_DEF=$$def OUT_SPEF=$(GRADE_CLASSES)/$$name.spef openroad -no_splash -threads $(THREADS) -exit flow/extract_final.tcl \
	    > $(GRADE_CLASSES)/$$name.extract.log 2>&1 || { echo "FAIL grade-classes: extraction of $$def"; exit 1; }; \
	  for corner in SS FF; do for mode in $(GRADE_CLASS_MODES); do echo "$$name $$def $$mode $$corner"; done; done; \
	done | xargs -P 4 -L 1 sh -c '$(call classes_session,$$0,$$1,$$2,$$3) || { echo "FAIL grade-classes: $$0 $$2 $$3"; exit 1; }'
	@cat $(GRADE_CLASSES)/release_*.txt > $(GRADE_CLASSES)/release.txt
	@cat $(GRADE_CLASSES)/grade_*.txt > $(GRADE_CLASSES)/grade.txt
	@grep -h "worst_clk\|worst_hold" $(GRADE_CLASSES)/release.txt $(GRADE_CLASSES)/grade.txt

# the grade's bench: the RTL and bench of the release at 0.833 ns
grade-bench: bench-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff-grade-bench

# the grade's constraints held to its limits in every mode and corner, on the release's global placement
.PHONY: grade-early
grade-early: gpl
	signoff run $(GRADE_CONFIG) --early $(FLOW_BUILD)/4_gpl.def -j $(JOBS) --out $(BUILD)/signoff-grade-early

# the project's own checks, the chain trace and the BIST run on the grade's layout, at the grade's period and
# with 3.37 mW a macro in BIST (3 mW at 1.067 GHz, scaled by the clock)
GRADE_CHECKS := -o $(GRADE_FLOW)/final.def FLOW_BUILD=$(GRADE_FLOW) CHECKS_DIR=$(GRADE_DIR)/checks BIST_DIR=$(GRADE_DIR)/bist-netlist \
  CHECK_CONSTRAINTS=$(GRADE_CONSTRAINTS) MBIST_MACRO_MW=3.37 BIST_CLK_PERIOD=$(GRADE_PERIOD)
grade-checks: $(GRADE_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory $(GRADE_CHECKS) check-chains || status=1; \
	$(MAKE) --no-print-directory $(GRADE_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(GRADE_CHECKS) bist-netlist || status=1; \
	exit $$status

# The grade's netlist against the release's, registers paired by name: threshold swaps change no logic, so
# no point may differ. A copy with two inputs of one gate swapped must be refused (exit 10).
.PHONY: grade-equiv grade-equiv-bad
grade-equiv grade-equiv-bad: ECO_RELEASE_NETLIST = $(RELEASE_FLOW)/final.v
grade-equiv: $(GRADE_FLOW)/final.v
	@$(ECO_EQUIV_JOB) --candidate $< --work $(GRADE_DIR)/equiv
	$(call eco_eqcheck,$(GRADE_DIR)/equiv,--equivalent,0)
	@echo "grade-equiv: the grade's netlist equals the release's"

grade-equiv-bad: $(GRADE_FLOW)/final.v
	@$(ECO_EQUIV_JOB) --candidate $< --work $(GRADE_DIR)/equiv-bad --swap-pins AO21x1_ASAP7_75t_L:A1:B
	$(call eco_eqcheck,$(GRADE_DIR)/equiv-bad,--equivalent,10)
	@echo "grade-equiv-bad: the copy with swapped pins is refused"

# the grade's hand-off views, built and checked as the releases' are, with the derate statement beside
# the timing models
GRADE_HANDOFF := $(BUILD)/handoff-9600
GRADE_HANDOFF_VARS := HANDOFF_LAYOUT=$(GRADE_FLOW) HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_CONSTRAINTS=$(GRADE_CONSTRAINTS)
.PHONY: handoff-9600 check-handoff-9600 grade-views
handoff-9600: $(GRADE_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)

check-handoff-9600:
	@$(MAKE) --no-print-directory check-handoff $(GRADE_HANDOFF_VARS)

# The grade's LEF against the release's: size and every pin shape equal, the areas that it newly
# obstructs listed. A copy with one pin moved must be refused.
LEF_COMPARE = $(PYTHON_EXE) flow/compare_lef.py
grade-views:
	$(call need,grade-views,$(BUILD)/handoff/rda.lef $(GRADE_HANDOFF)/rda.lef)
	@$(LEF_COMPARE) $(BUILD)/handoff/rda.lef $(GRADE_HANDOFF)/rda.lef | tee $(GRADE_HANDOFF)/lef_compare.txt; \
	  grep -q "^PASS lef-compare" $(GRADE_HANDOFF)/lef_compare.txt
	@mkdir -p $(GRADE_HANDOFF)/checks/bad
	@awk '/^  PIN reg_ack$$/ { pin = 1 } pin && /^ *RECT / { $$2 = sprintf("%.3f", $$2 - 0.1); pin = 0 } { print }' \
	  $(GRADE_HANDOFF)/rda.lef > $(GRADE_HANDOFF)/checks/bad/pin_moved.lef
	@if $(LEF_COMPARE) $(BUILD)/handoff/rda.lef $(GRADE_HANDOFF)/checks/bad/pin_moved.lef > $(GRADE_HANDOFF)/checks/bad/lef_compare.txt; then \
	  echo "grade-views: a LEF with a pin moved passed"; exit 1; \
	else echo "grade-views: a LEF with a pin moved refused: $$(grep -m1 '^FAIL' $(GRADE_HANDOFF)/checks/bad/lef_compare.txt)"; fi
