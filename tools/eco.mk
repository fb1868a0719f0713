# release 1.1: the revision 2 change as an ECO on the routed layout of release 1.0

ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/rda_eco.toml

.PHONY: eco-source

# The patches apply to a copy of rtl/ and tb/, made again only when a source or a patch differs.
eco-source: $(ECO_SRC)/applied.sha
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv)) $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SRC)/applied.sha: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# synthesis of the patched RTL, with the script and constraints of release 1.0
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/rda.v
$(ECO_SYNTH)/inputs.sha: eco-source FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_RTL) $(wildcard constraints/*.sdc constraints/*.tcl) tools/synth.tcl | awk '{ print $$1 }'; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SYNTH)/rda.v: $(ECO_SYNTH)/inputs.sha
	gatesyn tools/synth.tcl $(ECO_SYNTH) - $(THREADS) $(SYNTH_SDC) $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]\|slvt_share' $(ECO_SYNTH)/synth.log $(ECO_SYNTH)/vt.txt

# the ECO layout: the release layout's final DEF is the start, and its chains stand unchanged
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONE := $(ECO_DIR)/cone
# The release layout is named by its own folder, so that checks that point FLOW_BUILD at the ECO's
# layout never take that for the start.
RELEASE_FLOW := $(BUILD)/flow
ECO_START := $(RELEASE_FLOW)/final.def
ECO_START_NETLIST := $(RELEASE_FLOW)/final.v
ECO_REGISTERS ?= $(ECO_CONE)/registers.txt
ECO_LAYPNR = CLOCK_TREE_BUILT=1 DESIGN_NAME=rda NETLIST=$(ECO_SYNTH)/rda.v $(LAYPNR) -threads $(THREADS) -no_splash -exit

.PHONY: eco-cone eco-layout eco-gds eco-report

# eco_stage: stamp, log, commands
define eco_stage
	@if [ -f $@ ] && cmp -s $(1) $(1:.sha=.done); then \
	  echo "$(notdir $@): inputs unchanged"; touch $@; \
	else \
	  mkdir -p $(ECO_FLOW)/logs; echo "$(notdir $@): $(2)"; \
	  { $(3); } > $(ECO_FLOW)/logs/$(2) 2>&1 || { tail -20 $(ECO_FLOW)/logs/$(2); exit 1; }; \
	  cp $(1) $(1:.sha=.done); \
	fi
endef

# the fan-in cones of the changed registers in the patched netlist, and the start's cells that they leave dead
eco-cone: $(ECO_CONE)/cone.tcl
$(ECO_CONE)/cone.sha: $(ECO_SYNTH)/rda.v $(ECO_REGISTERS) FORCE
	$(call stamp,flow/eco_cone.py $(ECO_SYNTH)/rda.v $(ECO_START_NETLIST) $(ECO_REGISTERS),$(FLOW_LEFS))
$(ECO_CONE)/cone.tcl: $(ECO_CONE)/cone.sha
	$(call eco_stage,$<,cone.log,python3 flow/eco_cone.py --patched $(ECO_SYNTH)/rda.v --start $(ECO_START_NETLIST) \
	  --registers $(ECO_REGISTERS) --lef $(FLOW_LEFS) --tcl $@ --report $(ECO_CONE)/cone.txt)
	@cat $(ECO_FLOW)/logs/cone.log

# cones copied in, dead gates swept, new cells placed around the locked start cells and routed
$(ECO_FLOW)/9_cone.sha: $(ECO_CONE)/cone.tcl $(ECO_START) FORCE
	$(call stamp,$(FLOW_COMMON) $(LATE_SDC) flow/eco_cone.tcl $(ECO_CONE)/cone.tcl $(ECO_START),$(FLOW_TOOL))
$(ECO_FLOW)/9_cone.def: $(ECO_FLOW)/9_cone.sha
	$(call eco_stage,$<,9_cone.log,CONE_TCL=$(ECO_CONE)/cone.tcl REPORTS_DIR=$(ECO_FLOW)/reports/cone IN_DEF=$(ECO_START) \
	  OUT_DEF=$@ SDC_FILE=$(LATE_SDC) $(ECO_LAYPNR) flow/eco_cone.tcl)
	@grep -h "^eco cone: [0-9]" $(ECO_FLOW)/logs/9_cone.log

# the repair of the release's ECO stage, a session a mode
ECO_REPAIR = CORNERS="SS FF" REPORTS_DIR=$(ECO_FLOW)/reports/eco $(ECO_LAYPNR) flow/eco.tcl
$(ECO_FLOW)/9_eco.sha: $(ECO_FLOW)/9_cone.def FORCE
	$(call stamp,$(FLOW_COMMON) $(LATE_SDC) constraints/rda_tap.sdc constraints/rda_shift.sdc flow/eco.tcl $<,$(FLOW_TOOL))
$(ECO_FLOW)/9_eco.def: $(ECO_FLOW)/9_eco.sha
	$(call eco_stage,$<,9_eco.log,rm -rf $(ECO_FLOW)/reports/eco && \
	  ECO_LABEL=func SDC_FILE=$(LATE_SDC) IN_DEF=$(ECO_FLOW)/9_cone.def OUT_DEF=$(@:.def=_func.def) $(ECO_REPAIR) && \
	  ECO_LABEL=shift SDC_FILE=constraints/rda_shift.sdc IN_DEF=$(@:.def=_func.def) OUT_DEF=$@ $(ECO_REPAIR) && \
	  { cmp -s $(@:.def=_func.def) $@ || \
	    ECO_LABEL=func_after_shift ECO_CHECK=1 SDC_FILE=$(LATE_SDC) IN_DEF=$@ $(ECO_REPAIR); })
	@cat $(ECO_FLOW)/reports/eco/eco.txt

# fill, the netlist and the chain definitions, which the ECO leaves as they are
eco-layout: $(ECO_FLOW)/final.def
$(ECO_FLOW)/final.sha: $(ECO_FLOW)/9_eco.def FORCE
	$(call stamp,$(LATE_COMMON) flow/route.tcl $< $(addprefix $(RELEASE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv),$(FLOW_TOOL))
$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.sha
	$(call eco_stage,$<,final.log,ROUTE_STEP=final REPORTS_DIR=$(ECO_FLOW)/reports/final IN_DEF=$(ECO_FLOW)/9_eco.def \
	  OUT_DEF=$@ OUT_NETLIST=$(ECO_FLOW)/final.v SDC_FILE=$(LATE_SDC) CORNERS="SS FF" ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) \
	  $(ECO_LAYPNR) flow/route.tcl && $(WITHOUT_CHAINS) -i $@ && \
	  cp $(addprefix $(RELEASE_FLOW)/,scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv) $(ECO_FLOW)/)

eco-gds: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/gds.sha: $(ECO_FLOW)/final.def FORCE
	$(call stamp,flow/gds.py $< $(FLOW_LEFS) $(GDS_CELLS),$(shell $(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'))
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.sha
	$(call eco_stage,$<,gds.log,$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(FLOW_LEFS) --cells $(GDS_CELLS) --allow-empty 'fake.*' --out $@)
	@tail -1 $(ECO_FLOW)/logs/gds.log

# the project's own checks, the chain trace and the BIST run on the ECO layout, each in folders of its own
ECO_CHECKS := -o $(ECO_FLOW)/final.def FLOW_BUILD=$(ECO_FLOW) CHECKS_DIR=$(ECO_DIR)/checks BIST_DIR=$(ECO_DIR)/bist-netlist
.PHONY: eco-checks handoff-eco check-handoff-eco eco-views
eco-checks: $(ECO_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) check-chains || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) bist-netlist || status=1; \
	exit $$status

# revision 2's hand-off views, built and checked as release 1.0's are
ECO_HANDOFF := $(BUILD)/handoff-eco
handoff-eco: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF)

check-handoff-eco:
	@$(MAKE) --no-print-directory check-handoff HANDOFF_LAYOUT=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF)

# Which views of revision 2 equal release 1.0's, byte for byte. The LEF is compared by geometry too: size
# and pin shapes must be equal, and the obstructions, which follow the wires, are reported. A copy with one
# pin moved must be refused.
LEF_COMPARE = $(PYTHON_EXE) flow/compare_lef.py
eco-views:
	@for view in $$(cd $(ECO_HANDOFF) && find . -maxdepth 1 -type f -name 'rda*' | sort); do \
	  [ -f $(BUILD)/handoff/$$view ] || { echo "FAIL eco-views: $(BUILD)/handoff/$$view is missing"; exit 1; }; \
	  if cmp -s $(ECO_HANDOFF)/$$view $(BUILD)/handoff/$$view; then echo "eco-views: $${view#./} equal"; \
	  else echo "eco-views: $${view#./} differs"; fi; \
	done | tee $(ECO_HANDOFF)/views.txt
	@grep -q "FAIL" $(ECO_HANDOFF)/views.txt && exit 1 || true
	@$(LEF_COMPARE) $(BUILD)/handoff/rda.lef $(ECO_HANDOFF)/rda.lef | tee $(ECO_HANDOFF)/lef_compare.txt; \
	  grep -q "^PASS lef-compare" $(ECO_HANDOFF)/lef_compare.txt
	@mkdir -p $(ECO_HANDOFF)/checks/bad
	@awk '/^  PIN reg_ack$$/ { pin = 1 } pin && /^ *RECT / { $$2 = sprintf("%.3f", $$2 - 0.1); pin = 0 } { print }' \
	  $(ECO_HANDOFF)/rda.lef > $(ECO_HANDOFF)/checks/bad/pin_moved.lef
	@if $(LEF_COMPARE) $(BUILD)/handoff/rda.lef $(ECO_HANDOFF)/checks/bad/pin_moved.lef > $(ECO_HANDOFF)/checks/bad/lef_compare.txt; then \
	  echo "eco-views: a LEF with a pin moved passed"; exit 1; \
	else echo "eco-views: a LEF with a pin moved refused: $$(grep -m1 '^FAIL' $(ECO_HANDOFF)/checks/bad/lef_compare.txt)"; fi

# the changed registers, found by equivalence runs of the two netlists (tools/eco_equiv.mk)
$(ECO_CONE)/registers.txt: $(ECO_SYNTH)/rda.v $(ECO_START_NETLIST)
	@$(MAKE) --no-print-directory eco-registers
