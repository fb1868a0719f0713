# the spare cell base rda_spare: clusters of spare cells in revision 2's routed layout, every start wire held

SPARE_DIR ?= $(BUILD)/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_WORK := $(SPARE_FLOW)/work
SPARE_CONFIG := signoff/rda_spare.toml
SPARE_START := $(ECO_FLOW)/final.def
SPARE_TIE_LAYERS ?= M1-M3
SPARE_ATTEMPTS ?= 5
SPARE_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -no_splash -exit
SPARE_CHAINS := $(addprefix $(RELEASE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv)

# spare_stage: stamp, log, commands
define spare_stage
	@if [ -f $@ ] && cmp -s $(1) $(1:.sha=.done); then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  mkdir -p $(SPARE_FLOW)/logs; echo "$(notdir $@): $(2)"; \
	  { $(3); } > $(SPARE_FLOW)/logs/$(2) 2>&1 || { tail -20 $(SPARE_FLOW)/logs/$(2); exit 1; }; \
	  cp $(1) $(1:.sha=.done); \
	fi
endef

.PHONY: spare-place spare-layout spare-gds spare-picture spare-clusters-picture

# Clusters planned on the free sites, tie nets routed in a session that holds every other wire, and their
# wires spliced into the edited layout. A cluster whose tie net the router cannot finish gives up its window
# and the plan is made again.
spare-place: $(SPARE_FLOW)/1_spare.def
$(SPARE_FLOW)/1_spare.sha: $(SPARE_START) FORCE
	$(call stamp,flow/layout_load.tcl flow/spare_place.tcl flow/spare_plan.py flow/held_route.tcl flow/spare_avoid.py \
	  flow/splice_nets.py $(SPARE_START),$(FLOW_TOOL) $(SPARE_TIE_LAYERS) $(SPARE_ATTEMPTS))
$(SPARE_FLOW)/1_spare.def: $(SPARE_FLOW)/1_spare.sha
	$(call spare_stage,$<,1_spare.log,rm -rf $(SPARE_WORK) && mkdir -p $(SPARE_WORK) && routed=0 && \
	  for attempt in $$(seq $(SPARE_ATTEMPTS)); do \
	    echo "attempt $$attempt"; \
	    WORK_DIR=$(SPARE_WORK) IN_DEF=$(SPARE_START) OUT_DEF=$(SPARE_WORK)/placed.def $(SPARE_LAYPNR) flow/spare_place.tcl || exit 1; \
	    if REPORTS_DIR=$(SPARE_WORK) ROUTE_NETS=$(SPARE_WORK)/tie_nets.txt ROUTE_LAYERS=$(SPARE_TIE_LAYERS) \
	      IN_DEF=$(SPARE_WORK)/placed.def OUT_DEF=$(SPARE_WORK)/held.def $(SPARE_LAYPNR) flow/held_route.tcl; then routed=1; break; fi; \
	    python3 flow/spare_avoid.py --drc $(SPARE_WORK)/held_drc.rpt --plan $(SPARE_WORK)/plan.txt --avoid $(SPARE_WORK)/avoid.txt \
	      --keep $(SPARE_WORK)/keep.txt || exit 1; \
	  done && [ $$routed = 1 ] && \
	  python3 flow/splice_nets.py --patched $(SPARE_WORK)/placed.def --routed $(SPARE_WORK)/held.def \
	    --nets $(SPARE_WORK)/tie_nets.txt --out $@)
	@grep -h "^spare plan:\|^spare place:\|^held route:\|^spare avoid:\|^splice:" $(SPARE_FLOW)/logs/1_spare.log

# fill, the netlist and the chain definitions, which the base keeps from the release
spare-layout: $(SPARE_FLOW)/final.def
$(SPARE_FLOW)/final.sha: $(SPARE_FLOW)/1_spare.def FORCE
	$(call stamp,flow/layout_load.tcl flow/layout_final.tcl $< $(SPARE_CHAINS),$(FLOW_TOOL))
$(SPARE_FLOW)/final.def: $(SPARE_FLOW)/final.sha
	$(call spare_stage,$<,final.log,IN_DEF=$(SPARE_FLOW)/1_spare.def OUT_DEF=$@ OUT_NETLIST=$(SPARE_FLOW)/final.v \
	  $(SPARE_LAYPNR) flow/layout_final.tcl && cp $(SPARE_CHAINS) $(SPARE_FLOW)/)

spare-gds: $(SPARE_FLOW)/final.gds
$(SPARE_FLOW)/gds.sha: $(SPARE_FLOW)/final.def FORCE
	$(call stamp,flow/gds.py $< $(FLOW_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'))
$(SPARE_FLOW)/final.gds: $(SPARE_FLOW)/gds.sha
	$(call spare_stage,$<,gds.log,$(PYTHON_EXE) flow/gds.py --def $(SPARE_FLOW)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' --out $@)
	@tail -1 $(SPARE_FLOW)/logs/gds.log

spare-picture: $(SPARE_FLOW)/final.gds
	@$(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_FLOW) -o $(SPARE_FLOW)/final.def route-picture

# the base's own checks: spare clusters (mix, rows, ties, the distance rule) and their faulty twins
SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
# the base lists its registers in the pin channels beyond the limit; the area derivative lists none
SPARE_CHANNEL_MISS ?= --channel-miss
SPARE_CHECK = timeout 300 python3 flow/check_spares.py --lef $(CHECK_LEFS) $(SPARE_CHANNEL_MISS)
SPARE_MODE ?= --base
.PHONY: check-spares check-spares-bad
check-spares: check-layout
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call expect_pass,spares,$(SPARE_CHECK_DIR)/spares.log,$(SPARE_CHECK) $(SPARE_MODE) --def $(CHECK_DEF) --report $(SPARE_CHECK_DIR)/spares.rpt)

# one cluster taken out, and one spare input moved off its tie-low net
check-spares-bad: check-layout
	@mkdir -p $(CHECKS_BAD)
	@timeout 300 python3 flow/spare_faults.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --out $(CHECKS_BAD)
	$(call expect_refusal,spares: distance,$(CHECKS_BAD)/no_cluster.log,$(SPARE_CHECK) $(SPARE_MODE) --def $(CHECKS_BAD)/no_cluster.def)
	$(call expect_refusal,spares: tie,$(CHECKS_BAD)/untied_input.log,$(SPARE_CHECK) --base --def $(CHECKS_BAD)/untied_input.def)
	@rm -f $(CHECKS_BAD)/no_cluster.def $(CHECKS_BAD)/untied_input.def

# the project's own checks, the chain trace and the BIST run on the base, each in folders of its own
SPARE_CHECKS := -o $(SPARE_FLOW)/final.def FLOW_BUILD=$(SPARE_FLOW) CHECKS_DIR=$(SPARE_DIR)/checks BIST_DIR=$(SPARE_DIR)/bist-netlist
.PHONY: spare-checks handoff-spare check-handoff-spare spare-views spare-equiv spare-equiv-bad
spare-checks: $(SPARE_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory $(SPARE_CHECKS) check-chains || status=1; \
	$(MAKE) --no-print-directory $(SPARE_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(SPARE_CHECKS) check-spares check-spares-bad || status=1; \
	$(MAKE) --no-print-directory $(SPARE_CHECKS) spare-floorplan || status=1; \
	$(MAKE) --no-print-directory $(SPARE_CHECKS) bist-netlist || status=1; \
	exit $$status

SPARE_HANDOFF := $(BUILD)/handoff-spare
handoff-spare: $(SPARE_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF)

check-handoff-spare:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LAYOUT=$(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF)

# The base's LEF against release 1.1's: size and pins equal, and what the base newly obstructs listed.
# A copy with one pin moved must be refused.
spare-views:
	$(call need,spare-views,$(ECO_HANDOFF)/rda.lef $(SPARE_HANDOFF)/rda.lef)
	@$(LEF_COMPARE) $(ECO_HANDOFF)/rda.lef $(SPARE_HANDOFF)/rda.lef | tee $(SPARE_HANDOFF)/lef_compare.txt; \
	  grep -q "^PASS lef-compare" $(SPARE_HANDOFF)/lef_compare.txt
	@mkdir -p $(SPARE_HANDOFF)/checks/bad
	@awk '/^  PIN reg_ack$$/ { pin = 1 } pin && /^ *RECT / { $$2 = sprintf("%.3f", $$2 - 0.1); pin = 0 } { print }' \
	  $(SPARE_HANDOFF)/rda.lef > $(SPARE_HANDOFF)/checks/bad/pin_moved.lef
	@if $(LEF_COMPARE) $(ECO_HANDOFF)/rda.lef $(SPARE_HANDOFF)/checks/bad/pin_moved.lef > $(SPARE_HANDOFF)/checks/bad/lef_compare.txt; then \
	  echo "spare-views: a LEF with a pin moved passed"; exit 1; \
	else echo "spare-views: a LEF with a pin moved refused: $$(grep -m1 '^FAIL' $(SPARE_HANDOFF)/checks/bad/lef_compare.txt)"; fi

# The base's netlist against revision 2's, registers paired by name: the spares drive nothing, so no point
# may differ. A copy with two inputs of one gate swapped must be refused (exit 10).
spare-equiv spare-equiv-bad: ECO_RELEASE_NETLIST = $(ECO_FLOW)/final.v
spare-equiv: $(SPARE_FLOW)/final.v
	@$(ECO_EQUIV_JOB) --candidate $< --work $(SPARE_DIR)/equiv
	$(call eco_eqcheck,$(SPARE_DIR)/equiv,--equivalent,0)
	@echo "spare-equiv: the base's netlist equals revision 2's"

spare-equiv-bad: $(SPARE_FLOW)/final.v
	@$(ECO_EQUIV_JOB) --candidate $< --work $(SPARE_DIR)/equiv-bad --swap-pins AO21x1_ASAP7_75t_L:A1:B
	$(call eco_eqcheck,$(SPARE_DIR)/equiv-bad,--equivalent,10)
	@echo "spare-equiv-bad: the copy with swapped pins is refused"

# the base's cells with the clusters highlighted
spare-clusters-picture: $(SPARE_FLOW)/clusters.png
$(SPARE_FLOW)/clusters.png: $(SPARE_FLOW)/final.def flow/spare_picture.tcl
	@IN_DEF=$< PICTURE=$(SPARE_FLOW)/clusters_full.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/spare_picture.tcl > $(SPARE_FLOW)/logs/clusters_picture.log 2>&1 && \
	  convert $(SPARE_FLOW)/clusters_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

# the floorplan check on the base's placement before the fill, which the check would count as cells
.PHONY: spare-floorplan
spare-floorplan:
	$(call need,spare-floorplan,$(SPARE_FLOW)/1_spare.def)
	python3 flow/check_floorplan.py --floorplan $(RELEASE_FLOW)/2_swap.def --lef $(FLOW_LEFS) --flow flow --placed $(SPARE_FLOW)/1_spare.def
