# layout to detailed placement

FLOW_BUILD ?= $(BUILD)/flow
# the release's own layout, which the speed grade and the derivative's reports start from or compare with
RELEASE_FLOW := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/rda.v
FLOW_SDC ?= constraints/rda_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= laypnr
OPENROAD ?= openroad
PICTURE_WIDTH ?= 800

export PLATFORM_DIR

# A configuration built from the same scripts with other settings (the area derivative) gives them here as
# the environment of every session, and names further inputs of every stage. The release's outline is
# frozen at 359 rows (193.86 um by 96.93 um).
FLOW_ENV ?= FLOORPLAN_ROWS=359
FLOW_EXTRA_INPUTS ?=
# settings of the sessions from the clock tree on, once the port buffers stand
LATE_ENV ?=
# hold margin of the repair on the routed layout, in ps: 2 in the releases
ROUTED_HOLD_MARGIN ?= 2
FLOW_SETTINGS = $(if $(strip $(FLOW_ENV) $(LATE_ENV)), $(strip $(FLOW_ENV) $(LATE_ENV)))
# the DEF that the scan stitch reads: the global placement, or a stage between it and detailed placement
STITCH_IN ?= $(FLOW_BUILD)/4_gpl.def
HIERARCHY_RTL ?= $(RTL_FILES)

FLOW_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
FLOW_COMMON := flow/load.tcl $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl) $(FLOW_EXTRA_INPUTS)
FLOW_TOOL := $(shell $(LAYPNR) -version 2>/dev/null)
FLOW_RUN = $(FLOW_ENV) DESIGN_NAME=rda NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) $(LAYPNR) -threads $(THREADS) -no_splash -exit

.PHONY: floorplan gpl place picture place-report check-floorplan check-floorplan-cases check-gpl-cases stitch handoff-chains \
  tree restitch cts grt route eco final gds route-report route-picture check-chains FORCE

floorplan: $(FLOW_BUILD)/2_swap.def
gpl: $(FLOW_BUILD)/4_gpl.def
stitch: $(FLOW_BUILD)/4_stitch.def
place: $(FLOW_BUILD)/5_place.def
place-report: $(FLOW_BUILD)/reports/place.log
picture: $(FLOW_BUILD)/5_place.png
tree: $(FLOW_BUILD)/6_tree.def
restitch: $(FLOW_BUILD)/6_restitch.def
cts: $(FLOW_BUILD)/6_cts.def
grt: $(FLOW_BUILD)/7_grt.def
route: $(FLOW_BUILD)/8_route.def
eco: $(FLOW_BUILD)/8_eco.def
final: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds
route-report: $(FLOW_BUILD)/reports/route.txt
route-picture: $(FLOW_BUILD)/final.png

# Each stage has a stamp with the sha256 of its inputs, rewritten only when it differs, and a copy
# of the stamp that the stage last ran from. A stage runs again only when the two differ, so dates
# don't matter and a restored build folder is reused.
# stamp: inputs, settings
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage: stamp, log, commands
define run_stage
	@if [ -f $@ ] && cmp -s $(1) $(1:.sha=.done); then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  mkdir -p $(FLOW_BUILD)/logs; echo "$(notdir $@): $(2)"; \
	  { $(3); } > $(FLOW_BUILD)/logs/$(2) 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(2); exit 1; }; \
	  cp $(1) $(1:.sha=.done); \
	fi
endef

$(FLOW_BUILD)/1_floorplan.sha: $(FLOW_NETLIST) FORCE
	$(call stamp,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_map.tcl flow/macros.tcl flow/pins.tcl $(FLOW_NETLIST),$(FLOW_TOOL) $(FLOW_LEFS)$(FLOW_SETTINGS))
$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.sha
	$(call run_stage,$<,1_floorplan.log,OUT_DEF=$@ $(FLOW_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/2_swap.sha: $(FLOW_BUILD)/1_floorplan.def FORCE
	$(call stamp,$(FLOW_COMMON) flow/scan_swap.tcl flow/scan_map.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/2_swap.def: $(FLOW_BUILD)/2_swap.sha
	$(call run_stage,$<,2_swap.log,IN_DEF=$(FLOW_BUILD)/1_floorplan.def OUT_DEF=$@ $(FLOW_RUN) flow/scan_swap.tcl)

$(FLOW_BUILD)/3_pdn.sha: $(FLOW_BUILD)/2_swap.def FORCE
	$(call stamp,$(FLOW_COMMON) flow/pdn.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/3_pdn.def: $(FLOW_BUILD)/3_pdn.sha
	$(call run_stage,$<,3_pdn.log,IN_DEF=$(FLOW_BUILD)/2_swap.def OUT_DEF=$@ $(FLOW_RUN) flow/pdn.tcl)

# global placement fails on the landing checks: constraints that match nothing, unconstrained endpoints,
# illegal macros and loose supplies
$(FLOW_BUILD)/4_gpl.sha: $(FLOW_BUILD)/3_pdn.def FORCE
	$(call stamp,$(FLOW_COMMON) flow/place.tcl flow/landing.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/4_gpl.def: $(FLOW_BUILD)/4_gpl.sha
	$(call run_stage,$<,4_gpl.log,PLACE_STEP=global REPORTS_DIR=$(FLOW_BUILD)/reports/landing IN_DEF=$(FLOW_BUILD)/3_pdn.def \
	  OUT_DEF=$@ $(FLOW_RUN) flow/place.tcl)

# The netlist is flat, so the stitch reads the modules of the synchronizers from the RTL, elaborated
# with its hierarchy kept.
HIERARCHY_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
$(FLOW_BUILD)/hierarchy.sha: FORCE
	$(call stamp,$(HIERARCHY_RTL) $(HIERARCHY_LIBS),$(shell gatesyn --version 2>/dev/null))
$(FLOW_BUILD)/hierarchy.sv: $(FLOW_BUILD)/hierarchy.sha
	$(call run_stage,$<,hierarchy.log,gatesyn elab --top rda --keep-hier $(addprefix --lib ,$(HIERARCHY_LIBS)) -o $@ $(HIERARCHY_RTL))

# scan chains stitched in the order of the global placement, and stitched again by leaf once the clock
# tree stands; only the second stitch writes the chain definitions beside the DEF
$(FLOW_BUILD)/4_stitch.sha: $(STITCH_IN) $(FLOW_BUILD)/hierarchy.sv FORCE
	$(call stamp,$(FLOW_COMMON) flow/scan_stitch.tcl $(filter-out FORCE,$^),$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/4_stitch.def: $(FLOW_BUILD)/4_stitch.sha
	$(call run_stage,$<,4_stitch.log,STITCH_STEP=placement CHAINS_DIR=$(FLOW_BUILD)/placement_chains IN_DEF=$(STITCH_IN) \
	  HIERARCHY=$(FLOW_BUILD)/hierarchy.sv OUT_DEF=$@ $(FLOW_RUN) flow/scan_stitch.tcl)

$(FLOW_BUILD)/5_place.sha: $(FLOW_BUILD)/4_stitch.def FORCE
	$(call stamp,$(FLOW_COMMON) flow/place.tcl flow/port_buffers.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/5_place.def: $(FLOW_BUILD)/5_place.sha
	$(call run_stage,$<,5_place.log,PLACE_STEP=detail IN_DEF=$(FLOW_BUILD)/4_stitch.def OUT_DEF=$@ $(FLOW_RUN) flow/place.tcl)

# chain definitions for the hand-off, kept in the repository
handoff-chains: $(FLOW_BUILD)/6_restitch.def
	@mkdir -p handoff
	@{ echo "# generated by make handoff-chains from the stitched layout"; cat $(FLOW_BUILD)/scan_chains.scandef; } > handoff/rda.scandef
	@{ echo "# generated by make handoff-chains from the stitched layout"; cat $(FLOW_BUILD)/scan_chains.tsv; } > handoff/rda_scan_chains.tsv
	@{ echo "# generated by make handoff-chains from the stitched layout"; cat $(FLOW_BUILD)/scan_chains_summary.tsv; } > handoff/rda_scan_chains_summary.tsv
	@echo "handoff-chains: handoff/rda.scandef, handoff/rda_scan_chains.tsv, handoff/rda_scan_chains_summary.tsv"

# timing, area and global-route overflow of the placed design
$(FLOW_BUILD)/reports/place.sha: $(FLOW_BUILD)/5_place.def FORCE
	$(call stamp,$(FLOW_COMMON) flow/report_place.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/reports/place.log: $(FLOW_BUILD)/reports/place.sha
	$(call run_stage,$<,place_report.log,REPORTS_DIR=$(FLOW_BUILD)/reports IN_DEF=$(FLOW_BUILD)/5_place.def \
	  $(FLOW_RUN) flow/report_place.tcl && cp $(FLOW_BUILD)/logs/place_report.log $@)

# openroad draws the picture at twice the width, so that cells show, and it is then scaled down
$(FLOW_BUILD)/picture.sha: $(FLOW_BUILD)/5_place.def FORCE
	$(call stamp,flow/picture.tcl $<,$(PICTURE_WIDTH))
$(FLOW_BUILD)/5_place.png: $(FLOW_BUILD)/picture.sha
	$(call run_stage,$<,picture.log,$(WITHOUT_CHAINS) $(FLOW_BUILD)/5_place.def > $(FLOW_BUILD)/5_place_picture.def && \
	  IN_DEF=$(FLOW_BUILD)/5_place_picture.def PICTURE=$(FLOW_BUILD)/5_place_full.png \
	  PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl && \
	  convert $(FLOW_BUILD)/5_place_full.png -resize $(PICTURE_WIDTH)x -colors 32 $@)

# the frozen outline holds 54% of the first revision's cells, and the revision's cells fill it to more
CHECK_FLOORPLAN_ARGS ?= --utilization 54 --minimum
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --floorplan $(FLOW_BUILD)/2_swap.def --lef $(FLOW_LEFS) $(CHECK_FLOORPLAN_ARGS)

check-floorplan: $(FLOW_BUILD)/5_place.def $(FLOW_BUILD)/2_swap.def check-floorplan-cases
	$(CHECK_FLOORPLAN) --flow flow --placed $< --require-chains

# Each case is a copy of the placed design, or of the layout scripts, with one fault; the check must
# refuse every one of them with the named item.
FLOORPLAN_CASES := $(FLOW_BUILD)/cases
check-floorplan-cases: $(FLOW_BUILD)/5_place.def $(FLOW_BUILD)/2_swap.def
	@rm -rf $(FLOORPLAN_CASES); mkdir -p $(FLOORPLAN_CASES)
	@sed '0,/fakeregfile_128x64 + FIXED/ s/\(fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FS/\1 N/' $< > $(FLOORPLAN_CASES)/macro_orientation.def
	@sed '/- LAYER M3 RECT ( 0 0 ) ( 25000 25000 )/d' $< > $(FLOORPLAN_CASES)/keepout_M3_blockage.def
	@sed '0,/+ PLACED ( [0-9]* [0-9]* )/ s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 5000 5000 )/' $< > $(FLOORPLAN_CASES)/keepout_cells.def
	@sed '/^    - dfi0_rddata\[0\] + NET/,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 150000 /' $< > $(FLOORPLAN_CASES)/pin_order.def
	@sed '0,/ SDFHx1_ASAP7_75t_L / s/ SDFHx1_ASAP7_75t_L / DFFHQNx1_ASAP7_75t_L /' $< > $(FLOORPLAN_CASES)/scan_flops.def
	@cp -r flow $(FLOORPLAN_CASES)/flow && sed -i 's/-signal M2-M7/-signal M2-M9/' $(FLOORPLAN_CASES)/flow/place.tcl
	@cp $< $(FLOORPLAN_CASES)/signal_layers_setting.def
	@for case in macro_orientation keepout_M3_blockage keepout_cells pin_order scan_flops signal_layers_setting; do \
	  item=$$(echo $$case | tr _ ' '); flow=flow; \
	  [ $$case = signal_layers_setting ] && flow=$(FLOORPLAN_CASES)/flow; \
	  if $(CHECK_FLOORPLAN) --flow $$flow --placed $(FLOORPLAN_CASES)/$$case.def > $(FLOORPLAN_CASES)/$$case.log 2>&1; then \
	    echo "check-floorplan-cases: $$case passed the check"; exit 1; \
	  elif grep -q "^FAIL $$item:" $(FLOORPLAN_CASES)/$$case.log; then \
	    echo "check-floorplan-cases: $$case refused: $$(grep -m1 "^FAIL $$item:" $(FLOORPLAN_CASES)/$$case.log)"; \
	  else \
	    echo "check-floorplan-cases: $$case failed without the item '$$item'"; tail -3 $(FLOORPLAN_CASES)/$$case.log; exit 1; \
	  fi; \
	done

# Each case is the global placement stage on a copy of its inputs with one fault; the landing checks
# must stop every one of them with the named item. The loose supply pin is made by the router's own
# database commands, since the DEF joins supply pins by a wildcard.
GPL_CASES := $(FLOW_BUILD)/gpl-cases
check-gpl-cases: $(FLOW_BUILD)/3_pdn.def
	@rm -rf $(GPL_CASES); mkdir -p $(GPL_CASES)
	@for case in constraints_match constrained_endpoints; do cp -r constraints $(GPL_CASES)/$$case; done
	@sed -i 's/{ret0_ready ret1_ready}/{ret0_ready ret9_ready}/' $(GPL_CASES)/constraints_match/rda_ports.tcl
	@sed -i '/\[get_ports cmd_ready\]/d' $(GPL_CASES)/constrained_endpoints/rda_ports.tcl
	@sed '0,/fakeregfile_128x64 + FIXED/ s/\(fakeregfile_128x64 + FIXED\) ( \([0-9]*\) / \1 ( 40000 /' $< > $(GPL_CASES)/macros_overlap.def
	@sed '0,/fakeregfile_128x64 + FIXED/ s/\(fakeregfile_128x64 + FIXED\) ( \([0-9]*\) / \1 ( 190000 /' $< > $(GPL_CASES)/macros_outside.def
	@printf '%s\n' 'source flow/load.tcl' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[string match u_* [$$inst getName]]} break }' \
	  '[$$inst findITerm VDD] disconnect' 'puts "loose VDD pin on [$$inst getName]"' 'write_def $$::env(OUT_DEF)' \
	  > $(GPL_CASES)/loose_supply.tcl
	@IN_DEF=$< OUT_DEF=$(GPL_CASES)/supply_pins.def $(FLOW_RUN) $(GPL_CASES)/loose_supply.tcl > $(GPL_CASES)/loose_supply.log 2>&1
	@for case in constraints_match constrained_endpoints macros_overlap macros_outside supply_pins; do \
	  item=$$(echo $$case | sed 's/_overlap$$//; s/_outside$$//; s/_/ /g'); \
	  def=$<; sdc=$(FLOW_SDC); \
	  [ -d $(GPL_CASES)/$$case ] && sdc=$(GPL_CASES)/$$case/$(notdir $(FLOW_SDC)); \
	  [ -f $(GPL_CASES)/$$case.def ] && def=$(GPL_CASES)/$$case.def; \
	  if PLACE_STEP=global REPORTS_DIR=$(GPL_CASES)/$$case.reports IN_DEF=$$def OUT_DEF=$(GPL_CASES)/$$case.out.def \
	    DESIGN_NAME=rda NETLIST=$(FLOW_NETLIST) SDC_FILE=$$sdc $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/place.tcl \
	    > $(GPL_CASES)/$$case.log 2>&1; then \
	    echo "check-gpl-cases: $$case passed the landing checks"; exit 1; \
	  elif grep -q "^landing FAIL $$item:" $(GPL_CASES)/$$case.log; then \
	    echo "check-gpl-cases: $$case refused: $$(grep -m1 "^landing FAIL $$item:" $(GPL_CASES)/$$case.log | cut -c1-160)"; \
	  else \
	    echo "check-gpl-cases: $$case failed without the item '$$item'"; tail -3 $(GPL_CASES)/$$case.log; exit 1; \
	  fi; \
	done

# openroad's DEF reader stops at the scan chains, so the final DEF, which sign-off reads in openroad, and
# the pictures' copies leave them out; the chain definitions stand beside them
WITHOUT_CHAINS = sed '/^SCANCHAINS/,/^END SCANCHAINS/d'

# From the clock tree on, both corners are loaded for hold, and the flow's constraints leave scan
# enable free so that repair covers the shift paths too.
# Each of these stages ends with a session of hold repair in the shift mode's own constraints.
LATE_SDC := flow/rda_flow.sdc
ROUTED_REPAIR_TCL := tools/hooks/routed_repair.tcl
LATE_COMMON := $(FLOW_COMMON) $(LATE_SDC) constraints/rda_tap.sdc constraints/rda_shift.sdc flow/repair_shift.tcl $(ROUTED_REPAIR_TCL)
LATE_RUN = $(FLOW_ENV) $(LATE_ENV) ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) DESIGN_NAME=rda NETLIST=$(FLOW_NETLIST) SDC_FILE=$(LATE_SDC) CORNERS="SS FF" $(LAYPNR) -threads $(THREADS) -no_splash -exit
ROUTED_RUN = CLOCK_TREE_BUILT=1 $(LATE_RUN)
SHIFT_RUN = $(FLOW_ENV) $(LATE_ENV) ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) CLOCK_TREE_BUILT=1 DESIGN_NAME=rda SDC_FILE=constraints/rda_shift.sdc CORNERS="SS FF" $(LAYPNR) -threads $(THREADS) \
  -no_splash -exit flow/repair_shift.tcl

# the clock trees, the chains stitched again by leaf of the trees, then repair
$(FLOW_BUILD)/6_tree.sha: $(FLOW_BUILD)/5_place.def FORCE
	$(call stamp,$(LATE_COMMON) flow/cts.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/6_tree.def: $(FLOW_BUILD)/6_tree.sha
	$(call run_stage,$<,6_tree.log,CTS_STEP=tree IN_DEF=$(FLOW_BUILD)/5_place.def OUT_DEF=$@ $(LATE_RUN) flow/cts.tcl)

$(FLOW_BUILD)/6_restitch.sha: $(FLOW_BUILD)/6_tree.def $(FLOW_BUILD)/hierarchy.sv FORCE
	$(call stamp,$(FLOW_COMMON) $(LATE_SDC) flow/scan_stitch.tcl $(filter-out FORCE,$^),$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/6_restitch.def: $(FLOW_BUILD)/6_restitch.sha
	$(call run_stage,$<,6_restitch.log,STITCH_STEP=tree CHAINS_DIR=$(FLOW_BUILD) IN_DEF=$(FLOW_BUILD)/6_tree.def OUT_DEF=$@ \
	  HIERARCHY=$(FLOW_BUILD)/hierarchy.sv $(ROUTED_RUN) flow/scan_stitch.tcl)

$(FLOW_BUILD)/6_cts.sha: $(FLOW_BUILD)/6_restitch.def FORCE
	$(call stamp,$(LATE_COMMON) flow/cts.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/6_cts.def: $(FLOW_BUILD)/6_cts.sha
	$(call run_stage,$<,6_cts.log,CTS_STEP=repair IN_DEF=$(FLOW_BUILD)/6_restitch.def OUT_DEF=$(@:.def=_func.def) $(ROUTED_RUN) flow/cts.tcl && \
	  PARASITICS=placement HOLD_MARGIN=5 IN_DEF=$(@:.def=_func.def) OUT_DEF=$@ $(SHIFT_RUN))

# global routing fails on any overflow that is left, and on setup missed by more than the repair can close
$(FLOW_BUILD)/7_grt.sha: $(FLOW_BUILD)/6_cts.def FORCE
	$(call stamp,$(LATE_COMMON) flow/route.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/7_grt.def: $(FLOW_BUILD)/7_grt.sha
	$(call run_stage,$<,7_grt.log,ROUTE_STEP=global REPORTS_DIR=$(FLOW_BUILD)/reports/grt IN_DEF=$(FLOW_BUILD)/6_cts.def \
	  OUT_DEF=$(@:.def=_func.def) $(ROUTED_RUN) flow/route.tcl && \
	  PARASITICS=global_route HOLD_MARGIN=5 IN_DEF=$(@:.def=_func.def) OUT_DEF=$@ $(SHIFT_RUN))

$(FLOW_BUILD)/8_route.sha: $(FLOW_BUILD)/7_grt.def FORCE
	$(call stamp,$(LATE_COMMON) flow/route.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/8_route.def: $(FLOW_BUILD)/8_route.sha
	$(call run_stage,$<,8_route.log,ROUTE_STEP=detail REPORTS_DIR=$(FLOW_BUILD)/reports/route IN_DEF=$(FLOW_BUILD)/7_grt.def \
	  OUT_DEF=$(@:.def=_func.def) $(ROUTED_RUN) flow/route.tcl && \
	  PARASITICS=extracted HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) REPORTS_DIR=$(FLOW_BUILD)/reports/route IN_DEF=$(@:.def=_func.def) OUT_DEF=$@ $(SHIFT_RUN))
	@grep -h "DRT-9910\|DRT-9905\|detailed_route: wall" $(FLOW_BUILD)/logs/8_route.log || true

# ECO on the routed layout, a session a mode: each repairs what its extracted timing, limits and antennas
# still miss, and passes the layout through unchanged where nothing misses. The functional mode is checked
# again when the shift session changed the layout.
ECO_RUN = $(FLOW_ENV) $(LATE_ENV) CLOCK_TREE_BUILT=1 DESIGN_NAME=rda NETLIST=$(FLOW_NETLIST) CORNERS="SS FF" REPORTS_DIR=$(FLOW_BUILD)/reports/eco \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/eco.tcl

$(FLOW_BUILD)/8_eco.sha: $(FLOW_BUILD)/8_route.def FORCE
	$(call stamp,$(FLOW_COMMON) $(LATE_SDC) constraints/rda_tap.sdc constraints/rda_shift.sdc flow/eco.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/8_eco.def: $(FLOW_BUILD)/8_eco.sha
	$(call run_stage,$<,8_eco.log,rm -rf $(FLOW_BUILD)/reports/eco && \
	  ECO_LABEL=func SDC_FILE=$(LATE_SDC) IN_DEF=$(FLOW_BUILD)/8_route.def OUT_DEF=$(@:.def=_func.def) $(ECO_RUN) && \
	  ECO_LABEL=shift SDC_FILE=constraints/rda_shift.sdc IN_DEF=$(@:.def=_func.def) OUT_DEF=$@ $(ECO_RUN) && \
	  { cmp -s $(@:.def=_func.def) $@ || \
	    ECO_LABEL=func_after_shift ECO_CHECK=1 SDC_FILE=$(LATE_SDC) IN_DEF=$@ $(ECO_RUN); })
	@cat $(FLOW_BUILD)/reports/eco/eco.txt

$(FLOW_BUILD)/final.sha: $(FLOW_BUILD)/8_eco.def FORCE
	$(call stamp,$(LATE_COMMON) flow/route.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.sha
	$(call run_stage,$<,final.log,ROUTE_STEP=final REPORTS_DIR=$(FLOW_BUILD)/reports/final IN_DEF=$(FLOW_BUILD)/8_eco.def \
	  OUT_DEF=$@ OUT_NETLIST=$(FLOW_BUILD)/final.v $(ROUTED_RUN) flow/route.tcl && $(WITHOUT_CHAINS) -i $@)

# The GDS is streamed by KLayout with the platform's layer map. The macros have no layout and stay black
# boxes with their LEF pins.
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
$(FLOW_BUILD)/gds.sha: $(FLOW_BUILD)/final.def FORCE
	$(call stamp,flow/gds.py $< $(FLOW_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'))
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sha
	$(call run_stage,$<,gds.log,$(PYTHON_EXE) flow/gds.py --def $(FLOW_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' --out $@)
	@tail -1 $(FLOW_BUILD)/logs/gds.log

# timing of each stage from the clock tree on, one corner a session: the functional and shift modes at
# both corners, the other modes too on the final layout, and the functional mode at the typical corner
# for the clock slew
REPORT_RUN = $(FLOW_ENV) $(LATE_ENV) CLOCK_TREE_BUILT=1 DESIGN_NAME=rda REPORTS_DIR=$(FLOW_BUILD)/reports/timing $(LAYPNR) -threads $(THREADS) -no_splash -exit
define stage_report
	for corner in SS FF TT; do \
	  for mode in $(4); do \
	    [ $$corner = TT ] && [ $$mode != func ] && continue; \
	    REPORT_LABEL=$(1)_$${mode}_$$corner PARASITICS=$(3) IN_DEF=$(2) CORNERS=$$corner SDC_FILE=constraints/rda_$$mode.sdc \
	      $(REPORT_RUN) flow/report_stage.tcl > $(FLOW_BUILD)/logs/report_$(1)_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(FLOW_BUILD)/logs/report_$(1)_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

$(FLOW_BUILD)/reports/route.sha: $(FLOW_BUILD)/6_cts.def $(FLOW_BUILD)/7_grt.def $(FLOW_BUILD)/final.def FORCE
	$(call stamp,$(LATE_COMMON) flow/report_stage.tcl $(filter-out FORCE,$^),$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/reports/route.txt: $(FLOW_BUILD)/reports/route.sha
	@mkdir -p $(FLOW_BUILD)/reports/timing
	@$(call stage_report,cts,$(FLOW_BUILD)/6_cts.def,placement,func shift)
	@$(call stage_report,grt,$(FLOW_BUILD)/7_grt.def,global_route,func shift)
	@$(call stage_report,final,$(FLOW_BUILD)/final.def,extracted,func shift capture mbist tap)
	@cat $(FLOW_BUILD)/reports/timing/{cts,grt,final}_*.txt > $@
	@cp $< $(<:.sha=.done)
	@grep "worst_ps\|clock_slew\|insertion" $@

$(FLOW_BUILD)/final_picture.sha: $(FLOW_BUILD)/final.def FORCE
	$(call stamp,flow/picture.tcl $<,$(PICTURE_WIDTH))
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final_picture.sha
	$(call run_stage,$<,final_picture.log,$(WITHOUT_CHAINS) $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/final_picture.def && \
	  IN_DEF=$(FLOW_BUILD)/final_picture.def PICTURE=$(FLOW_BUILD)/final_full.png \
	  PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl && \
	  convert $(FLOW_BUILD)/final_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@)

# The equivalence check reads the netlist of the global placement, written from its DEF.
gpl: $(FLOW_BUILD)/4_gpl.v
$(FLOW_BUILD)/4_gpl_netlist.sha: $(FLOW_BUILD)/4_gpl.def FORCE
	$(call stamp,flow/load.tcl $<,$(FLOW_TOOL)$(FLOW_SETTINGS))
$(FLOW_BUILD)/4_gpl.v: $(FLOW_BUILD)/4_gpl_netlist.sha
	$(call run_stage,$<,4_gpl_netlist.log,echo 'source flow/load.tcl; write_verilog $$::env(OUT_NETLIST)' \
	  | IN_DEF=$(FLOW_BUILD)/4_gpl.def OUT_NETLIST=$@ $(FLOW_RUN) /dev/stdin)

# every chain traced through the final layout, from scan_in to scan_out in its stitched order; a copy of
# the layout with one scan input cut loose must be refused
TRACE_RUN = $(FLOW_ENV) $(LATE_ENV) CHAINS=$(FLOW_BUILD)/scan_chains.tsv $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/trace_chains.tcl
check-chains: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/chain-cases
	@sed '0,/ ( [^ ]* SI )/ s/ ( [^ ]* SI )//' $< > $(FLOW_BUILD)/chain-cases/open_scan_input.def
	@if IN_DEF=$(FLOW_BUILD)/chain-cases/open_scan_input.def $(TRACE_RUN) > $(FLOW_BUILD)/chain-cases/open_scan_input.log 2>&1; then \
	  echo "check-chains: a layout with an open scan input passed"; exit 1; \
	elif grep -q "^Error: .*trace: chain" $(FLOW_BUILD)/chain-cases/open_scan_input.log; then \
	  echo "check-chains: open scan input refused: $$(grep -m1 '^Error: .*trace: chain' $(FLOW_BUILD)/chain-cases/open_scan_input.log | cut -c1-140)"; \
	else \
	  echo "check-chains: the open scan input failed without a trace fault"; tail -3 $(FLOW_BUILD)/chain-cases/open_scan_input.log; exit 1; \
	fi
	@IN_DEF=$< $(TRACE_RUN) > $(FLOW_BUILD)/logs/trace_chains.log 2>&1 || { tail -3 $(FLOW_BUILD)/logs/trace_chains.log; exit 1; }
	@grep "^trace:" $(FLOW_BUILD)/logs/trace_chains.log | tail -2
