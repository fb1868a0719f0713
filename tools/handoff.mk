# hand-off views of the final layout, and a check of each with a -bad twin that must refuse a faulty copy of its view

FLOW_BUILD ?= $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR ?= laypnr
OPENROAD ?= openroad
STA ?= sta
HANDOFF_LAYOUT ?= $(FLOW_BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_THREADS ?= 3
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad
HANDOFF_MODES := func shift capture mbist tap
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
HANDOFF_FROM_LAYOUT := final.def final.v final.gds scan_chains.scandef scan_chains.tsv scan_chains_summary.tsv
HANDOFF_CHAINS := rda.scandef rda_scan_chains.tsv rda_scan_chains_summary.tsv
# the chain definitions handed off: release 1.0's, kept in the repository, or another layout's written beside it
HANDOFF_CHAIN_DIR ?= handoff
HANDOFF_CONFIG ?= signoff/rda.toml
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/handoff_sdc.tcl flow/extract_final.tcl \
  $(sort $(filter %.sdc %.tcl,$(wildcard constraints/* $(HANDOFF_CONSTRAINTS)/*))) $(wildcard /opt/signoff/sdc.tcl)

# The timing models carry the derate in their checks alone, so the derate of their delay arcs is stated
# beside them in rda_derate.sdc. Releases 1.0 and 1.1 were handed off without it, and their views
# rebuild byte for byte, so it is written only for constraints of another folder unless asked.
HANDOFF_DERATE ?= $(if $(filter constraints,$(patsubst %/,%,$(HANDOFF_CONSTRAINTS))),no,yes)
HANDOFF_DERATE_FILE := $(if $(filter yes,$(HANDOFF_DERATE)),$(HANDOFF_DIR)/rda_derate.sdc)
HANDOFF_LAYPNR = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) timeout 1800 $(LAYPNR) -threads $(HANDOFF_THREADS) \
  -no_splash -exit flow/handoff_views.tcl
HANDOFF_STA = PLATFORM_DIR=$(PLATFORM_DIR) timeout 1800 $(STA) -no_splash -threads 1 -exit

HANDOFF_TARGETS := check-handoff-gds check-handoff-netlist check-handoff-lef check-handoff-liberty check-handoff-spef \
  check-handoff-sdc check-handoff-chains

.PHONY: handoff handoff-views check-handoff $(HANDOFF_TARGETS) $(addsuffix -bad,$(HANDOFF_TARGETS))

# The views are built from one copy of the final layout, taken once its last stage has finished, and are
# built again only when the layout, the chain definitions, the scripts, the constraints or the tools differ.
handoff:
	@case "$(HANDOFF_DIR)" in $(BUILD)/?*) ;; *) echo "handoff: HANDOFF_DIR must lie under $(BUILD), since it is emptied"; exit 1;; esac
	@for file in $(HANDOFF_FROM_LAYOUT); do \
	  [ -f $(HANDOFF_LAYOUT)/$$file ] || { echo "handoff: $(HANDOFF_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@if [ -f $(HANDOFF_LAYOUT)/final.sha ] && ! cmp -s $(HANDOFF_LAYOUT)/final.sha $(HANDOFF_LAYOUT)/final.done; then \
	  echo "handoff: the final stage in $(HANDOFF_LAYOUT) has not finished"; exit 1; \
	fi
	@mkdir -p $(HANDOFF_WORK)
	@{ sha256sum $(addprefix $(HANDOFF_LAYOUT)/,$(HANDOFF_FROM_LAYOUT)) $(addprefix $(HANDOFF_CHAIN_DIR)/,$(HANDOFF_CHAINS)) $(HANDOFF_SCRIPTS) \
	  | awk '{ print $$1 }'; echo "constraints $(HANDOFF_CONSTRAINTS), derate statement $(HANDOFF_DERATE)"; \
	  $(LAYPNR) -version; $(STA) -version; $(OPENROAD) -version; } > $(HANDOFF_WORK)/inputs.sha
	@if [ -f $(HANDOFF_DIR)/rda.lef ] && cmp -s $(HANDOFF_WORK)/inputs.sha $(HANDOFF_WORK)/inputs.done; then \
	  echo "handoff: inputs unchanged, views in $(HANDOFF_DIR)"; \
	else \
	  rm -f $(HANDOFF_WORK)/inputs.done; $(MAKE) --no-print-directory handoff-views; \
	fi

# step: label, log, commands
define handoff_step
	@echo "handoff: $(1)"
	@{ $(3); } > $(HANDOFF_WORK)/$(2) 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2); echo "handoff: $(1) failed"; exit 1; }
endef

handoff-views:
	@case "$(HANDOFF_DIR)" in $(BUILD)/?*) ;; *) echo "handoff: HANDOFF_DIR must lie under $(BUILD), since it is emptied"; exit 1;; esac
	@find $(HANDOFF_DIR) -maxdepth 1 -type f -delete
	@rm -rf $(HANDOFF_CHECKS)
	@cp $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/scan_chains.scandef $(HANDOFF_LAYOUT)/scan_chains.tsv \
	  $(HANDOFF_LAYOUT)/scan_chains_summary.tsv $(HANDOFF_WORK)/
	@cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/rda.gds
	@cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/rda.v
	@cp $(addprefix $(HANDOFF_CHAIN_DIR)/,$(HANDOFF_CHAINS)) $(HANDOFF_DIR)/
	@if [ -f $(HANDOFF_LAYOUT)/final.sha ] && { ! cmp -s $(HANDOFF_LAYOUT)/final.sha $(HANDOFF_LAYOUT)/final.done || \
	  ! cmp -s $(HANDOFF_LAYOUT)/final.def $(HANDOFF_WORK)/final.def; }; then \
	  echo "handoff: the final stage ran while it was copied"; exit 1; \
	fi
	$(call handoff_step,LEF abstract and netlist with supplies (laypnr),layout.log,HANDOFF_VIEW=layout $(HANDOFF_LAYPNR))
	$(call handoff_step,parasitics (openroad),extract.log,IN_DEF=$(HANDOFF_WORK)/final.def OUT_SPEF=$(HANDOFF_WORK)/rda.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) timeout 1800 $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/extract_final.tcl)
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/rda.spef $(HANDOFF_DIR)/rda_$$corner.spef; done
	$(call handoff_step,constraints of $(HANDOFF_MODES) (sta),sdc.log,printf '%s\n' $(HANDOFF_MODES) | xargs -P $(HANDOFF_THREADS) -I{} \
	  sh -c 'MODE={} CONSTRAINTS_DIR=$(HANDOFF_CONSTRAINTS) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_{}.log 2>&1 \
	  || { echo "mode {} failed"; tail -5 $(HANDOFF_WORK)/sdc_{}.log; exit 1; }')
	$(call handoff_step,timing models at $(HANDOFF_CORNERS) (laypnr),liberty.log,for corner in $(HANDOFF_CORNERS); do \
	  echo "corner $$corner"; HANDOFF_VIEW=timing CORNER=$$corner DERATE_FILE=$(HANDOFF_DERATE_FILE) $(HANDOFF_LAYPNR) || exit 1; done)
	@cp $(HANDOFF_WORK)/inputs.sha $(HANDOFF_WORK)/inputs.done
	@cd $(HANDOFF_DIR) && ls -l --block-size=K $$(find . -maxdepth 1 -type f | sort) | awk '{ print "handoff: " $$5 "\t" $$9 }'

# every check and its -bad twin, each even when one before it fails
check-handoff:
	@failed=""; for target in $(HANDOFF_TARGETS) $(addsuffix -bad,$(HANDOFF_TARGETS)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-handoff: failed:$$failed"; exit 1; fi; echo "check-handoff: all passed"

# The checks read the views as they stand and never build them: a missing view fails its check.
# handoff_need: name, files
define handoff_need
	@for file in $(2); do [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# handoff_pass: name, log, command
define handoff_pass
	@mkdir -p $(HANDOFF_CHECKS)
	@{ $(3); } > $(2) 2>&1; status=$$?; \
	grep -h "^PASS $(1)\|^FAIL $(1)" $(2) | tail -20; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS $(1)" $(2); then \
	  grep -q "^FAIL $(1)" $(2) || { echo "FAIL $(1): did not run to its verdict (exit $$status)"; tail -5 $(2); }; exit 1; \
	fi
endef

# handoff_refusal: name, what the refusal must name, log, command
define handoff_refusal
	@mkdir -p $(HANDOFF_BAD)
	@if { $(4); } > $(3) 2>&1; then \
	  echo "$@: the faulty copy passed"; tail -3 $(3); exit 1; \
	elif grep -q "^FAIL $(1).*$(2)" $(3); then \
	  echo "$@: refused: $$(grep -m1 "^FAIL $(1).*$(2)" $(3) | cut -c1-300)"; \
	else \
	  echo "$@: failed without a FAIL $(1) line naming $(2)"; tail -3 $(3); exit 1; \
	fi
endef

HANDOFF_GDS_CHECK = $(PYTHON_EXE) flow/check_handoff_gds.py --def $(HANDOFF_WORK)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --gds

check-handoff-gds:
	$(call handoff_need,handoff-gds,$(HANDOFF_DIR)/rda.gds $(HANDOFF_WORK)/final.def)
	$(call handoff_pass,handoff-gds,$(HANDOFF_CHECKS)/gds.log,$(HANDOFF_GDS_CHECK) $(HANDOFF_DIR)/rda.gds)

# the scan flop's layout emptied, as in a stream without the cells' GDS
check-handoff-gds-bad:
	$(call handoff_need,handoff-gds,$(HANDOFF_DIR)/rda.gds $(HANDOFF_WORK)/final.def)
	@mkdir -p $(HANDOFF_BAD)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("SDFHx1_ASAP7_75t_L").clear_shapes(); layout.write(sys.argv[2])' $(HANDOFF_DIR)/rda.gds $(HANDOFF_BAD)/unmerged.gds
	$(call handoff_refusal,handoff-gds,SDFHx1_ASAP7_75t_L,$(HANDOFF_BAD)/gds.log,$(HANDOFF_GDS_CHECK) $(HANDOFF_BAD)/unmerged.gds)

HANDOFF_NETLIST_CHECK = python3 flow/check_handoff_netlist.py --def $(HANDOFF_WORK)/final.def --lef $(HANDOFF_LEFS) --netlist

check-handoff-netlist:
	$(call handoff_need,handoff-netlist,$(HANDOFF_DIR)/rda.v $(HANDOFF_DIR)/rda_pg.v $(HANDOFF_WORK)/final.def)
	$(call handoff_pass,handoff-netlist,$(HANDOFF_CHECKS)/netlist.log,$(HANDOFF_NETLIST_CHECK) $(HANDOFF_DIR)/rda.v)
	$(call handoff_pass,handoff-netlist,$(HANDOFF_CHECKS)/netlist_pg.log,$(HANDOFF_NETLIST_CHECK) $(HANDOFF_DIR)/rda_pg.v --supplies)

# one data pin moved to another net, and one ground pin tied to VDD
check-handoff-netlist-bad:
	$(call handoff_need,handoff-netlist,$(HANDOFF_DIR)/rda.v $(HANDOFF_DIR)/rda_pg.v $(HANDOFF_WORK)/final.def)
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/ \.D([^)]*),$$/ s// .D(_00001_),/' $(HANDOFF_DIR)/rda.v > $(HANDOFF_BAD)/moved_pin.v
	@sed '0,/\.VSS(VSS)/ s//.VSS(VDD)/' $(HANDOFF_DIR)/rda_pg.v > $(HANDOFF_BAD)/shorted_ground.v
	$(call handoff_refusal,handoff-netlist,\.D is on _00001_,$(HANDOFF_BAD)/netlist.log,$(HANDOFF_NETLIST_CHECK) $(HANDOFF_BAD)/moved_pin.v)
	$(call handoff_refusal,handoff-netlist,VSS is on VDD,$(HANDOFF_BAD)/netlist_pg.log,\
	  $(HANDOFF_NETLIST_CHECK) $(HANDOFF_BAD)/shorted_ground.v --supplies)

HANDOFF_LEF_CHECK = python3 flow/check_handoff_lef.py --def $(HANDOFF_WORK)/final.def --config $(HANDOFF_CONFIG) --lef

check-handoff-lef:
	$(call handoff_need,handoff-lef,$(HANDOFF_DIR)/rda.lef $(HANDOFF_WORK)/final.def)
	$(call handoff_pass,handoff-lef,$(HANDOFF_CHECKS)/lef.log,$(HANDOFF_LEF_CHECK) $(HANDOFF_DIR)/rda.lef)

# dfi0_rddata[0] moved by one M5 track, and an M3 obstruction over the keep-out
check-handoff-lef-bad:
	$(call handoff_need,handoff-lef,$(HANDOFF_DIR)/rda.lef $(HANDOFF_WORK)/final.def)
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^  PIN dfi0_rddata\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.144; $$4 += 0.144; $$0 = "        " $$0; pin = 0 } \
	  { print }' $(HANDOFF_DIR)/rda.lef > $(HANDOFF_BAD)/moved_pin.lef
	@awk '{ print } /^    LAYER M3 ;$$/ && !done { print "     RECT  5 5 6 6 ;"; done = 1 }' $(HANDOFF_DIR)/rda.lef > $(HANDOFF_BAD)/keepout.lef
	$(call handoff_refusal,handoff-lef,dfi0_rddata\[0\],$(HANDOFF_BAD)/lef.log,$(HANDOFF_LEF_CHECK) $(HANDOFF_BAD)/moved_pin.lef)
	$(call handoff_refusal,handoff-lef,over the keep-out,$(HANDOFF_BAD)/lef_keepout.log,$(HANDOFF_LEF_CHECK) $(HANDOFF_BAD)/keepout.lef)

# liberty_flat: out folder, corner; the layout's port slacks and reset paths
liberty_flat = mkdir -p $(1) && \
  SIDE=flat CORNER=$(2) LIBERTY=$(HANDOFF_DIR)/rda_$(2).lib SDC=$(HANDOFF_DIR)/rda_func.sdc NETLIST=$(HANDOFF_DIR)/rda.v \
  SPEF=$(HANDOFF_DIR)/rda_$(2).spef RESETS=$(1)/resets_$(2).tsv OUT_DIR=$(1) $(HANDOFF_STA) flow/check_handoff_liberty.tcl \
  > $(1)/flat_$(2).log 2>&1; grep -h "^FAIL" $(1)/flat_$(2).log

# liberty_model: out folder, model, corner, folder of the layout's figures, derate statement (none for
# the releases)
liberty_model = mkdir -p $(1) && \
  SIDE=model CORNER=$(3) LIBERTY=$(2) SDC=$(HANDOFF_DIR)/rda_func.sdc FLAT=$(4)/flat_$(3).tsv RESETS=$(4)/resets_$(3).tsv \
  FLAT_ARCS=$(4)/arcs_$(3).tsv DERATE=$(5) OUT_DIR=$(1) $(HANDOFF_STA) flow/check_handoff_liberty.tcl > $(1)/model_$(3).log 2>&1; \
  cat $(1)/model_$(3).log

# liberty_session: out folder, model, corner; the layout's figures first, then the model's against them
liberty_session = $(call liberty_flat,$(1),$(3)); $(call liberty_model,$(1),$(2),$(3),$(1),$(HANDOFF_DERATE_FILE))

check-handoff-liberty:
	$(call handoff_need,handoff-liberty,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rda_$(corner).lib $(HANDOFF_DIR)/rda_$(corner).spef) \
	  $(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_DIR)/rda.v $(HANDOFF_DERATE_FILE))
	@mkdir -p $(HANDOFF_CHECKS)/liberty
	@printf '%s\n' $(HANDOFF_CORNERS) | xargs -P $(HANDOFF_THREADS) -I{} sh -c \
	  '{ $(call liberty_session,$(HANDOFF_CHECKS)/liberty,$(HANDOFF_DIR)/rda_{}.lib,{}); } > $(HANDOFF_CHECKS)/liberty_{}.log 2>&1'; \
	failed=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/liberty_$$corner.log; grep -h "^PASS handoff-liberty\|^FAIL handoff-liberty" $$log; \
	  grep -q "^PASS handoff-liberty" $$log || { failed=1; grep -q "^FAIL" $$log || echo "FAIL handoff-liberty $$corner: no verdict ($$(tail -1 $$log))"; }; \
	done; exit $$failed

# The slow model with cmd_ready's clock to output 30 ps short, and one with a setup arc from rst_n to clk
# as the model writer gives it where the resets are not false paths. Both are judged against one run of
# the layout's figures.
check-handoff-liberty-bad:
	$(call handoff_need,handoff-liberty,$(HANDOFF_DIR)/rda_SS.lib $(HANDOFF_DIR)/rda_SS.spef $(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_DIR)/rda.v)
	@mkdir -p $(HANDOFF_BAD)/liberty $(HANDOFF_BAD)/liberty_reset
	@awk 'index($$0, "    pin(\"") == 1 { inside = ($$0 == "    pin(\"cmd_ready\") {") } \
	  inside && prev ~ /cell_(rise|fall)\(/ { shift = 1 } inside && /^        }/ { shift = 0 } \
	  shift && /^ (values\(|")/ { line = $$0; out = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) - 30); \
	      line = substr(line, RSTART + RLENGTH) } $$0 = out line } \
	  { prev = $$0; print }' $(HANDOFF_DIR)/rda_SS.lib > $(HANDOFF_BAD)/liberty/rda_SS.lib
	@cmp -s $(HANDOFF_DIR)/rda_SS.lib $(HANDOFF_BAD)/liberty/rda_SS.lib && { echo "$@: no arc of cmd_ready to shorten"; exit 1; } || true
	@awk '{ print } $$0 == "    pin(\"rst_n\") {" { print "      timing() {"; print "        related_pin : \"clk\";"; \
	  print "        timing_type : setup_rising;"; \
	  for (edge = 0; edge < 2; edge++) { print "        " (edge ? "fall" : "rise") "_constraint(scalar) {"; \
	    print "          values(\"-180.0\");"; print "        }" } print "      }" }' \
	  $(HANDOFF_DIR)/rda_SS.lib > $(HANDOFF_BAD)/liberty_reset/rda_SS.lib
	@cmp -s $(HANDOFF_DIR)/rda_SS.lib $(HANDOFF_BAD)/liberty_reset/rda_SS.lib && { echo "$@: no pin rst_n to give an arc"; exit 1; } || true
	$(call handoff_refusal,handoff-liberty,cmd_ready setup,$(HANDOFF_BAD)/liberty.log,\
	  $(call liberty_session,$(HANDOFF_BAD)/liberty,$(HANDOFF_BAD)/liberty/rda_SS.lib,SS); grep -q "^PASS" $(HANDOFF_BAD)/liberty/model_SS.log)
	$(call handoff_refusal,handoff-liberty,reset rst_n has a setup arc to clk,$(HANDOFF_BAD)/liberty_reset.log,\
	  $(call liberty_model,$(HANDOFF_BAD)/liberty_reset,$(HANDOFF_BAD)/liberty_reset/rda_SS.lib,SS,$(HANDOFF_BAD)/liberty,$(HANDOFF_DERATE_FILE)); \
	  grep -q "^PASS" $(HANDOFF_BAD)/liberty_reset/model_SS.log)
	$(if $(HANDOFF_DERATE_FILE),@$(MAKE) --no-print-directory check-handoff-liberty-underated)

# Under a derate statement: a slow model written from constraints without the derates, whose checks then
# lack them, and a statement that leaves the delay arcs at nominal delay. The model is written in a
# folder of its own that holds the layout, the parasitics and the functional constraints less their
# derates.
HANDOFF_UNDERATED := $(HANDOFF_BAD)/underated
HANDOFF_NOMINAL := $(HANDOFF_BAD)/liberty_nominal
.PHONY: check-handoff-liberty-underated
check-handoff-liberty-underated:
	$(call handoff_need,handoff-liberty,$(HANDOFF_DIR)/rda_SS.spef $(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_WORK)/final.def \
	  $(HANDOFF_DERATE_FILE) $(HANDOFF_BAD)/liberty/arcs_SS.tsv)
	@rm -rf $(HANDOFF_UNDERATED) $(HANDOFF_NOMINAL) && mkdir -p $(HANDOFF_UNDERATED)/work $(HANDOFF_NOMINAL)
	@ln -s $(abspath $(HANDOFF_WORK)/final.def) $(HANDOFF_UNDERATED)/work/final.def
	@ln -s $(abspath $(HANDOFF_DIR)/rda_SS.spef) $(HANDOFF_UNDERATED)/rda_SS.spef
	@grep -v '^set_timing_derate' $(HANDOFF_DIR)/rda_func.sdc > $(HANDOFF_UNDERATED)/rda_func.sdc
	@! cmp -s $(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_UNDERATED)/rda_func.sdc || { echo "$@: no derate to leave out"; exit 1; }
	@sed '/-cell_delay/ s/ [0-9.]* \[/ 1.000 [/' $(HANDOFF_DERATE_FILE) > $(HANDOFF_NOMINAL)/rda_derate.sdc
	@! cmp -s $(HANDOFF_DERATE_FILE) $(HANDOFF_NOMINAL)/rda_derate.sdc || { echo "$@: no delay derate to take out"; exit 1; }
	$(call handoff_refusal,handoff-liberty,arc dfi0_rddata\[0\] setup,$(HANDOFF_BAD)/liberty_underated.log,\
	  HANDOFF_VIEW=timing CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_UNDERATED) timeout 1800 $(LAYPNR) \
	  -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_views.tcl > $(HANDOFF_UNDERATED)/model.log 2>&1 && \
	  $(call liberty_model,$(HANDOFF_UNDERATED),$(HANDOFF_UNDERATED)/rda_SS.lib,SS,$(HANDOFF_BAD)/liberty,$(HANDOFF_DERATE_FILE)); \
	  grep -q "^PASS" $(HANDOFF_UNDERATED)/model_SS.log)
	$(call handoff_refusal,handoff-liberty,arc cmd_ready clock to output late,$(HANDOFF_BAD)/liberty_nominal.log,\
	  $(call liberty_model,$(HANDOFF_NOMINAL),$(HANDOFF_DIR)/rda_SS.lib,SS,$(HANDOFF_BAD)/liberty,$(HANDOFF_NOMINAL)/rda_derate.sdc); \
	  grep -q "^PASS" $(HANDOFF_NOMINAL)/model_SS.log)

spef_session = SPEF=$(HANDOFF_DIR)/rda_$(1).spef CORNER=$(1) NETLIST=$(HANDOFF_DIR)/rda.v LOG=$(HANDOFF_CHECKS)/spef_$(1).log \
  $(HANDOFF_STA) flow/check_handoff_spef.tcl

check-handoff-spef:
	$(call handoff_need,handoff-spef,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rda_$(corner).spef) $(HANDOFF_DIR)/rda.v)
	@mkdir -p $(HANDOFF_CHECKS)
	@printf '%s\n' $(HANDOFF_CORNERS) | xargs -P $(HANDOFF_THREADS) -I{} sh -c '$(call spef_session,{}) > $(HANDOFF_CHECKS)/spef_{}.log 2>&1'; \
	failed=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECKS)/spef_$$corner.log; grep -h "^PASS handoff-spef\|^FAIL handoff-spef" $$log; \
	  grep -q "^PASS handoff-spef" $$log || { failed=1; grep -q "^FAIL" $$log || echo "FAIL handoff-spef $$corner: no verdict ($$(tail -1 $$log))"; }; \
	done; exit $$failed

# the first net of the name map renamed to one that the netlist lacks
check-handoff-spef-bad:
	$(call handoff_need,handoff-spef,$(HANDOFF_DIR)/rda_SS.spef $(HANDOFF_DIR)/rda.v)
	@mkdir -p $(HANDOFF_BAD)
	@awk '/^\*NAME_MAP/ { map = 1 } map && !done && /^\*[0-9]+ / { $$0 = $$0 "_missing"; done = 1 } { print }' \
	  $(HANDOFF_DIR)/rda_SS.spef > $(HANDOFF_BAD)/rda_SS.spef
	$(call handoff_refusal,handoff-spef,_missing,$(HANDOFF_BAD)/spef.log,SPEF=$(HANDOFF_BAD)/rda_SS.spef CORNER=SS \
	  NETLIST=$(HANDOFF_DIR)/rda.v LOG=$(HANDOFF_BAD)/spef.log $(HANDOFF_STA) flow/check_handoff_spef.tcl)

# one session for each mode and corner
SDC_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))
sdc_session = SDC=$(HANDOFF_DIR)/rda_$(1).sdc CONSTRAINTS=$(HANDOFF_CONSTRAINTS)/rda_$(1).sdc CORNER=$(2) NETLIST=$(HANDOFF_DIR)/rda.v \
  LOG=$(HANDOFF_CHECKS)/sdc_$(1)_$(2).log $(HANDOFF_STA) flow/check_handoff_sdc.tcl

check-handoff-sdc:
	$(call handoff_need,handoff-sdc,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rda_$(mode).sdc) $(HANDOFF_DIR)/rda.v)
	@mkdir -p $(HANDOFF_CHECKS)
	@printf '%s\n' $(SDC_SESSIONS) | tr : ' ' | xargs -P $(HANDOFF_THREADS) -L 1 sh -c \
	  '$(call sdc_session,$$0,$$1) > $(HANDOFF_CHECKS)/sdc_$$0_$$1.log 2>&1'; \
	failed=0; for session in $(SDC_SESSIONS); do \
	  log=$(HANDOFF_CHECKS)/sdc_$$(echo $$session | tr : _).log; grep -h "^PASS handoff-sdc\|^FAIL handoff-sdc" $$log; \
	  grep -q "^PASS handoff-sdc" $$log || { failed=1; grep -q "^FAIL" $$log || echo "FAIL handoff-sdc $$session: no verdict ($$(tail -1 $$log))"; }; \
	done; exit $$failed

# a port of the functional constraints renamed to one that the netlist lacks, and rst_n left out of the reset bound
check-handoff-sdc-bad:
	$(call handoff_need,handoff-sdc,$(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_DIR)/rda.v)
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/{cmd_valid}/ s//{cmd_valid_missing}/' $(HANDOFF_DIR)/rda_func.sdc > $(HANDOFF_BAD)/rda_func.sdc
	$(call handoff_refusal,handoff-sdc,cmd_valid_missing,$(HANDOFF_BAD)/sdc.log,SDC=$(HANDOFF_BAD)/rda_func.sdc \
	  CONSTRAINTS=$(HANDOFF_CONSTRAINTS)/rda_func.sdc CORNER=SS \
	  NETLIST=$(HANDOFF_DIR)/rda.v LOG=$(HANDOFF_BAD)/sdc.log $(HANDOFF_STA) flow/check_handoff_sdc.tcl)
	@mkdir -p $(HANDOFF_BAD)/reset
	@awk '!done && /^ *\[get_ports \{rst_n\}\]\\$$/ { done = 1; next } { print }' $(HANDOFF_DIR)/rda_func.sdc > $(HANDOFF_BAD)/reset/rda_func.sdc
	@! cmp -s $(HANDOFF_DIR)/rda_func.sdc $(HANDOFF_BAD)/reset/rda_func.sdc || { echo "$@: no reset bound to remove"; exit 1; }
	$(call handoff_refusal,handoff-sdc,port rst_n: the project's constraints carry,$(HANDOFF_BAD)/sdc_reset.log,\
	  SDC=$(HANDOFF_BAD)/reset/rda_func.sdc CONSTRAINTS=$(HANDOFF_CONSTRAINTS)/rda_func.sdc CORNER=SS NETLIST=$(HANDOFF_DIR)/rda.v \
	  LOG=$(HANDOFF_BAD)/sdc_reset.log \
	  $(HANDOFF_STA) flow/check_handoff_sdc.tcl)

HANDOFF_CHAINS_CHECK = python3 flow/check_handoff_chains.py --netlist $(HANDOFF_DIR)/rda.v --layout $(HANDOFF_WORK) \
  --table $(HANDOFF_DIR)/rda_scan_chains.tsv --summary $(HANDOFF_DIR)/rda_scan_chains_summary.tsv --scandef

check-handoff-chains:
	$(call handoff_need,handoff-chains,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CHAINS) rda.v) $(HANDOFF_WORK)/scan_chains.scandef)
	$(call handoff_pass,handoff-chains,$(HANDOFF_CHECKS)/chains.log,$(HANDOFF_CHAINS_CHECK) $(HANDOFF_DIR)/rda.scandef)

# the first cell of chain 0 renamed in the chain definitions
check-handoff-chains-bad:
	$(call handoff_need,handoff-chains,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CHAINS) rda.v) $(HANDOFF_WORK)/scan_chains.scandef)
	@mkdir -p $(HANDOFF_BAD)
	@awk '/\+ ORDERED/ && !done { print; getline; sub(/^      /, "      renamed_"); done = 1 } { print }' \
	  $(HANDOFF_DIR)/rda.scandef > $(HANDOFF_BAD)/rda.scandef
	$(call handoff_refusal,handoff-chains,chain0,$(HANDOFF_BAD)/chains.log,$(HANDOFF_CHAINS_CHECK) $(HANDOFF_BAD)/rda.scandef)
