# the project's own checks on the final layout and netlist, each with a -bad twin that must refuse a faulty copy of its input

CHECKS_DIR := $(BUILD)/checks
CHECKS_BAD := $(CHECKS_DIR)/bad
FLOW_BUILD ?= $(BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 2
CHECK_LAYOUT := $(CHECKS_DIR)/layout
CHECK_DEF := $(CHECK_LAYOUT)/final.def
CHECK_NETLIST := $(CHECK_LAYOUT)/final.v
CHECK_CHAIN_TABLE := $(CHECK_LAYOUT)/scan_chains.tsv
CHECK_CHAIN_SUMMARY := $(CHECK_LAYOUT)/scan_chains_summary.tsv
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
CHECK_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) timeout 1800 openroad -no_splash -threads $(CHECK_THREADS) -exit
CHECK_MODES := func shift capture mbist tap
CHECK_CORNERS := SS FF
CHECK_CONSTRAINTS ?= constraints

OWN_CHECKS := check-scan-shift check-four-state check-slvt check-clocks check-ir-mbist check-chain-rules check-keepout

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# The checks read a copy of the final layout, taken once the flow's last stage has finished, so that
# a layout run in progress never mixes two databases. A run of own-checks keeps one copy throughout.
.PHONY: check-layout
check-layout:
	@if [ -z "$(HOLD_LAYOUT)" ]; then \
	  mkdir -p $(CHECK_LAYOUT); \
	  cmp -s $(FLOW_BUILD)/final.sha $(FLOW_BUILD)/final.done || { echo "FAIL layout: the final stage has not finished"; exit 1; }; \
	  for file in final.def final.v scan_chains.tsv scan_chains_summary.tsv; do \
	    [ -f $(FLOW_BUILD)/$$file ] || { echo "FAIL layout: $(FLOW_BUILD)/$$file is missing"; exit 1; }; \
	    cmp -s $(FLOW_BUILD)/$$file $(CHECK_LAYOUT)/$$file || cp $(FLOW_BUILD)/$$file $(CHECK_LAYOUT)/$$file; \
	  done; \
	  cmp -s $(FLOW_BUILD)/final.sha $(FLOW_BUILD)/final.done || { echo "FAIL layout: the final stage ran while it was copied"; exit 1; }; \
	fi

# every check runs even when one before it fails
own-checks: check-layout
	@failed=""; for target in $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory HOLD_LAYOUT=1 $$target || failed="$$failed $$target"; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; echo "own-checks: all passed"

own-checks-bad: check-layout
	@failed=""; for target in $(addsuffix -bad,$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory HOLD_LAYOUT=1 $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: failed:$$failed"; exit 1; fi

# The checks read the layout as it stands and never rebuild it: a missing input fails the check.
# need: name, files
define need
	@for file in $(2); do [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; done
endef

# expect_refusal: name, log, command
define expect_refusal
	@mkdir -p $(CHECKS_BAD)
	@if { $(3); } > $(2) 2>&1; then \
	  echo "$@: the faulty input passed"; tail -3 $(2); exit 1; \
	elif grep -q "^FAIL $(1)" $(2); then \
	  echo "$@: refused: $$(grep -m1 "^FAIL $(1)" $(2) | cut -c1-300)"; \
	else \
	  echo "$@: failed without a FAIL $(1) line"; tail -3 $(2); exit 1; \
	fi
endef

# expect_pass: name, log, command
define expect_pass
	@mkdir -p $(CHECKS_DIR)
	@{ $(3); } > $(2) 2>&1; status=$$?; \
	grep -h "^$(1):\|^PASS $(1)\|^FAIL $(1)" $(2) | tail -40; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS $(1)" $(2); then \
	  grep -q "^FAIL $(1)" $(2) || { echo "FAIL $(1): did not run to its verdict (exit $$status)"; tail -5 $(2); }; exit 1; \
	fi
endef

# the netlist runs from X in the simulator, with the kit's RVT models behind the LVT and SLVT names
$(CHECKS_DIR)/kit_cells.v: tests/kit_cells.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 tests/kit_cells.py --out $@ $(KIT_MODELS)

# sim_list: netlist, testbench
sim_list = printf '%s\n' $(KIT_MODELS) $(CHECKS_DIR)/kit_cells.v tb/models/fakeregfile_128x64.sv $(1) $(2)
CHECK_SIM = timeout 900 poppy sim --top $(1) -nospecify --threads $(CHECK_THREADS) --seed 1 -f

check-scan-shift: check-layout $(CHECKS_DIR)/kit_cells.v
	$(call need,scan-shift,$(CHECK_NETLIST) $(CHECK_CHAIN_SUMMARY))
	@$(call sim_list,$(CHECK_NETLIST),tests/scan_shift_tb.sv) > $(CHECKS_DIR)/scan_shift.f
	$(call expect_pass,scan-shift,$(CHECKS_DIR)/scan_shift.log,\
	  $(call CHECK_SIM,scan_shift_tb) $(CHECKS_DIR)/scan_shift.f +chains=$(CHECK_CHAIN_SUMMARY))

# the lockup latch between the register port's and the TAP's flops becomes a buffer
check-scan-shift-bad: check-layout $(CHECKS_DIR)/kit_cells.v
	$(call need,scan-shift,$(CHECK_NETLIST) $(CHECK_CHAIN_SUMMARY))
	@mkdir -p $(CHECKS_BAD)
	@sed '/ scan_chain15_lockup0 (/,/));/{s/DLLx[0-9]*_ASAP7_75t_S*L /BUFx2_ASAP7_75t_L /; s/(\.CLK([^)]*),/(/; s/\.D(/.A(/; s/\.Q(/.Y(/}' \
	  $(CHECK_NETLIST) > $(CHECKS_BAD)/no_lockup.v
	@grep -q "BUFx2_ASAP7_75t_L scan_chain15_lockup0 (" $(CHECKS_BAD)/no_lockup.v || { echo "$@: no lockup latch to remove"; exit 1; }
	@$(call sim_list,$(CHECKS_BAD)/no_lockup.v,tests/scan_shift_tb.sv) > $(CHECKS_BAD)/scan_shift.f
	$(call expect_refusal,scan-shift,$(CHECKS_BAD)/scan_shift.log,\
	  $(call CHECK_SIM,scan_shift_tb) $(CHECKS_BAD)/scan_shift.f +chains=$(CHECK_CHAIN_SUMMARY))

check-four-state: check-layout $(CHECKS_DIR)/kit_cells.v
	$(call need,four-state,$(CHECK_NETLIST))
	@$(call sim_list,$(CHECK_NETLIST),tests/four_state_tb.sv) > $(CHECKS_DIR)/four_state.f
	$(call expect_pass,four-state,$(CHECKS_DIR)/four_state.log,$(call CHECK_SIM,four_state_tb) $(CHECKS_DIR)/four_state.f)
	$(call expect_pass,four-state,$(CHECKS_DIR)/four_state_tck_stopped.log,\
	  $(call CHECK_SIM,four_state_tb) $(CHECKS_DIR)/four_state.f +tck_stopped)

# tdo and tdo_en lose their asynchronous clear, whichever buffer of trst_n drives it
check-four-state-bad: check-layout $(CHECKS_DIR)/kit_cells.v
	$(call need,four-state,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_BAD)
	@sed '/u_tap\.tdo\(_en\)*_q\$$_DFF_NN0_ /,/));/ s/\.RESETN([^)]*)/.RESETN(1'"'"'b1)/' $(CHECK_NETLIST) > $(CHECKS_BAD)/no_tap_clear.v
	@test $$(grep -c "RESETN(1'b1)" $(CHECKS_BAD)/no_tap_clear.v) -eq 2 || { echo "$@: the TAP output flops were not found"; exit 1; }
	@$(call sim_list,$(CHECKS_BAD)/no_tap_clear.v,tests/four_state_tb.sv) > $(CHECKS_BAD)/four_state.f
	$(call expect_refusal,four-state,$(CHECKS_BAD)/four_state.log,\
	  $(call CHECK_SIM,four_state_tb) $(CHECKS_BAD)/four_state.f +tck_stopped)

check-slvt: check-layout
	$(call need,slvt,$(CHECK_DEF))
	$(call expect_pass,slvt,$(CHECKS_DIR)/slvt.log,timeout 300 python3 flow/check_slvt.py --def $(CHECK_DEF) --lef $(CHECK_LEFS))

# every LVT cell swapped for its SLVT twin
check-slvt-bad: check-layout
	$(call need,slvt,$(CHECK_DEF))
	@mkdir -p $(CHECKS_BAD)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(CHECK_DEF) > $(CHECKS_BAD)/all_slvt.def
	$(call expect_refusal,slvt,$(CHECKS_BAD)/slvt.log,timeout 300 python3 flow/check_slvt.py --def $(CHECKS_BAD)/all_slvt.def --lef $(CHECK_LEFS))

check-keepout: check-layout
	$(call need,keepout,$(CHECK_DEF))
	$(call expect_pass,keepout,$(CHECKS_DIR)/keepout.log,timeout 300 python3 flow/check_keepout.py --def $(CHECK_DEF) --lef $(CHECK_LEFS))

# one cell and one M3 wire moved into the keep-out
check-keepout-bad: check-layout
	$(call need,keepout,$(CHECK_DEF))
	@mkdir -p $(CHECKS_BAD)
	@sed -e '0,/+ PLACED ( [0-9]* [0-9]* )/ s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 5000 5000 )/' \
	  -e '0,/+ ROUTED M3 ( [0-9]* [0-9]* ) ( \* [0-9]* )/ s/+ ROUTED M3 ( [0-9]* [0-9]* ) ( \* [0-9]* )/+ ROUTED M3 ( 10000 10000 ) ( * 12000 )/' \
	  $(CHECK_DEF) > $(CHECKS_BAD)/keepout.def
	$(call expect_refusal,keepout,$(CHECKS_BAD)/keepout.log,timeout 300 python3 flow/check_keepout.py --def $(CHECKS_BAD)/keepout.def --lef $(CHECK_LEFS))

check-chain-rules: check-layout
	$(call need,chain-rules,$(CHECK_DEF) $(CHECK_CHAIN_TABLE))
	$(call expect_pass,chain-rules,$(CHECKS_DIR)/chain_rules.log,CHAINS=$(CHECK_CHAIN_TABLE) IN_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) flow/check_chain_rules.tcl)

# the lockup latch between the TAP's falling and rising flops left out, and chain 0 ending on a synchronizer
check-chain-rules-bad: check-layout
	$(call need,chain-rules,$(CHECK_DEF) $(CHECK_CHAIN_TABLE))
	@mkdir -p $(CHECKS_BAD)
	@awk -F'\t' -v OFS='\t' '{ line[NR] = $$0; name[NR] = $$3 } \
	  $$1 == "0" { last = NR } $$3 ~ /u_req_sync\.meta_q/ { sync = NR } \
	  END { split(line[last], a, "\t"); split(line[sync], b, "\t"); a[3] = name[sync]; b[3] = name[last]; \
	    line[last] = a[1]; line[sync] = b[1]; for (k = 2; k <= 9; k++) { line[last] = line[last] OFS a[k]; line[sync] = line[sync] OFS b[k] } \
	    for (n = 1; n <= NR; n++) if (name[n] != "scan_chain15_lockup1") print line[n] }' $(CHECK_CHAIN_TABLE) > $(CHECKS_BAD)/scan_chains.tsv
	$(call expect_refusal,chain-rules,$(CHECKS_BAD)/chain_rules.log,\
	  CHAINS=$(CHECKS_BAD)/scan_chains.tsv IN_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) flow/check_chain_rules.tcl)

# parasitics of the final layout with the platform's extraction rules, extracted again whenever the layout differs
.PHONY: check-parasitics
check-parasitics: check-layout
	$(call need,parasitics,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@if [ ! -s $(CHECKS_DIR)/final.spef ] || ! cmp -s $(CHECK_DEF) $(CHECKS_DIR)/final.spef.def || [ flow/extract_final.tcl -nt $(CHECKS_DIR)/final.spef ]; then \
	  IN_DEF=$(CHECK_DEF) OUT_SPEF=$(CHECKS_DIR)/final.spef.new $(CHECK_OPENROAD) flow/extract_final.tcl > $(CHECKS_DIR)/extract.log 2>&1 \
	    && mv $(CHECKS_DIR)/final.spef.new $(CHECKS_DIR)/final.spef && cp $(CHECK_DEF) $(CHECKS_DIR)/final.spef.def || { echo "FAIL parasitics: extraction failed"; tail -5 $(CHECKS_DIR)/extract.log; exit 1; }; \
	fi

# The kit makes the clock gate's falling arc from CLK to GCLK conditional on ENA + !ENA * SE, and leaves
# its rising arc without a condition. OpenSTA takes that arc for the default and turns it off whenever
# case analysis makes a condition of the pair true, as scan_en does in shift, so the gated registers get
# no rising edge. The clock sessions read a copy of the sequential cells without that one condition,
# which is how sign-off reads the gates, and every clock gate must lose exactly one.
CLOCK_LIBERTY_DIR := $(CHECKS_DIR)/liberty
CLOCK_LIBERTY := $(foreach vt,LVT SLVT,$(foreach corner,$(CHECK_CORNERS),$(CLOCK_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
define clock_gate_view
	@mkdir -p $(@D)
	@awk '/^ *cell \(/ { gate = /cell \(ICG/; gates += gate } \
	  gate && /^ *pin \(GCLK\)/ { output_depth = depth + 1 } \
	  output_depth && /^ *timing \(\)/ { arc_depth = depth + 1 } \
	  arc_depth && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; next } \
	  { print; depth += gsub(/\{/, "{") - gsub(/\}/, "}") } \
	  depth < output_depth { output_depth = 0 } \
	  depth < arc_depth { arc_depth = 0 } \
	  END { if (gates == 0 || dropped != gates) { print "FAIL clocks: $(<F) has " gates " clock gates and " dropped " conditions dropped" > "/dev/stderr"; exit 1 } }' \
	  $< > $@.new
	@mv $@.new $@
endef
$(CLOCK_LIBERTY): $(CLOCK_LIBERTY_DIR)/%: $(PLATFORM_DIR)/lib/NLDM/% tools/checks.mk
	$(clock_gate_view)

# clocks_session: out folder, constraints folder, mode, corner, sequential cells
clocks_session = CHECKS_DIR=$(1) MODE=$(3) CORNER=$(4) IN_DEF=$(CHECK_DEF) SDC_FILE=$(2)/rda_$(3).sdc SPEF=$(CHECKS_DIR)/final.spef \
  SEQ_LIBERTY_DIR=$(5) $(CHECK_OPENROAD) flow/check_clocks.tcl > $(1)/$(3)_$(4).log 2>&1

# one session for each mode and corner, two at a time
CLOCK_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner)))
check-clocks: check-parasitics $(CLOCK_LIBERTY)
	@mkdir -p $(CHECKS_DIR)/clocks
	@printf '%s\n' $(CLOCK_SESSIONS) | tr : ' ' | xargs -P 2 -L 1 sh -c '$(call clocks_session,$(CHECKS_DIR)/clocks,$(CHECK_CONSTRAINTS),$$0,$$1,$(CLOCK_LIBERTY_DIR))'; \
	failed=0; for session in $(CLOCK_SESSIONS); do \
	  log=$(CHECKS_DIR)/clocks/$$(echo $$session | tr : _).log; \
	  grep -h "^clocks:" $$log; \
	  grep -q "^PASS clocks" $$log || { failed=1; grep -h "^FAIL clocks" $$log || echo "FAIL clocks $$session: no verdict ($$(tail -1 $$log))"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL clocks: see $(CHECKS_DIR)/clocks"; exit 1; fi; \
	lines=$$(cat $(addprefix $(CHECKS_DIR)/clocks/,$(addsuffix .log,$(subst :,_,$(CLOCK_SESSIONS)))) | grep "^clocks:"); \
	worst() { echo "$$lines" | sed -n "s/^clocks: \([a-z]*\) \([A-Z]*\) \([a-z_]*\): .*$$1 \([0-9.]*\) ps.*/\4 ps (\3, \1, \2)/p" | sort -g | tail -1; }; \
	echo "PASS clocks: $(words $(CLOCK_SESSIONS)) sessions of $(words $(CHECK_MODES)) modes at $(CHECK_CORNERS); largest skew $$(worst skew),\
	 latest insertion $$(worst 'insertion [0-9.]* to'), worst tree slew $$(worst 'tree slew worst'); no clock path slew limit exceeded"

# the functional constraints with a clock path slew limit of 20 ps on clk, and shift with the kit's own
# sequential cells, whose clock gates pass no rising edge there
check-clocks-bad: check-parasitics $(CLOCK_LIBERTY)
	@rm -rf $(CHECKS_BAD)/constraints && mkdir -p $(CHECKS_BAD)
	@cp -r constraints $(CHECKS_BAD)/
	@echo 'set_max_transition -clock_path 20 [get_clocks clk]' >> $(CHECKS_BAD)/$(CHECK_CONSTRAINTS)/rda_func.sdc
	$(call expect_refusal,clocks,$(CHECKS_BAD)/clocks.log,$(call clocks_session,$(CHECKS_BAD),$(CHECKS_BAD)/$(CHECK_CONSTRAINTS),func,SS,$(CLOCK_LIBERTY_DIR)); \
	  cat $(CHECKS_BAD)/func_SS.log; grep -q "^PASS" $(CHECKS_BAD)/func_SS.log)
	$(call expect_refusal,clocks,$(CHECKS_BAD)/clocks_gates.log,$(call clocks_session,$(CHECKS_BAD),$(CHECK_CONSTRAINTS),shift,SS,$(PLATFORM_DIR)/lib/NLDM); \
	  cat $(CHECKS_BAD)/shift_SS.log; grep -q "^PASS" $(CHECKS_BAD)/shift_SS.log)

# The BIST window's activity, from the TAP running the BIST on the final netlist, dumped again whenever
# the netlist or the testbench is newer. The simulator writes the switched-off dump's last time at the
# end of the run, so the dump is cut where it was switched off, and the window alone is the time base.
ACTIVITY_VCD := $(CHECKS_DIR)/ir/bist_window.vcd
.PHONY: check-ir-activity
check-ir-activity: check-layout $(CHECKS_DIR)/kit_cells.v
	$(call need,ir-mbist,$(CHECK_NETLIST) tests/bist_netlist_tb.sv)
	@mkdir -p $(CHECKS_DIR)/ir
	@if [ ! -s $(ACTIVITY_VCD) ] || [ $(CHECK_NETLIST) -nt $(ACTIVITY_VCD) ] || [ tests/bist_netlist_tb.sv -nt $(ACTIVITY_VCD) ]; then \
	  rm -f $(ACTIVITY_VCD); \
	  $(call sim_list,$(CHECK_NETLIST),tests/bist_netlist_tb.sv) > $(CHECKS_DIR)/ir/bist_window.f; \
	  $(call CHECK_SIM,bist_netlist_tb) $(CHECKS_DIR)/ir/bist_window.f +vcd=$(ACTIVITY_VCD).raw \
	    $(if $(BIST_CLK_PERIOD),+clk_period_ns=$(BIST_CLK_PERIOD)) > $(CHECKS_DIR)/ir/bist_window.log 2>&1 \
	    && grep -q "^PASS bist-netlist" $(CHECKS_DIR)/ir/bist_window.log && grep -q '^\$$dumpoff' $(ACTIVITY_VCD).raw \
	    || { echo "FAIL ir-mbist: the BIST run gave no activity"; tail -3 $(CHECKS_DIR)/ir/bist_window.log; exit 1; }; \
	  sed '/^\$$dumpoff/,$$d' $(ACTIVITY_VCD).raw > $(ACTIVITY_VCD).new && mv $(ACTIVITY_VCD).new $(ACTIVITY_VCD) && rm $(ACTIVITY_VCD).raw; \
	fi
	@grep -h "^bist-netlist: activity" $(CHECKS_DIR)/ir/bist_window.log

# ir_mbist_session: out folder, other settings
ir_mbist_session = mkdir -p $(1) && $(2) CHECKS_DIR=$(1) CORNER=SS IN_DEF=$(CHECK_DEF) SDC_FILE=$(CHECK_CONSTRAINTS)/rda_mbist.sdc \
  SPEF=$(CHECKS_DIR)/final.spef ACTIVITY_VCD=$(ACTIVITY_VCD) $(CHECK_OPENROAD) flow/check_ir_mbist.tcl

check-ir-mbist: check-parasitics check-ir-activity
	$(call expect_pass,ir-mbist,$(CHECKS_DIR)/ir/ir_mbist.log,$(call ir_mbist_session,$(CHECKS_DIR)/ir,$(if $(MBIST_MACRO_MW),MACRO_MW=$(MBIST_MACRO_MW))))

# ten times the BIST power in every macro
check-ir-mbist-bad: check-parasitics check-ir-activity
	$(call expect_refusal,ir-mbist,$(CHECKS_BAD)/ir_mbist.log,$(call ir_mbist_session,$(CHECKS_BAD)/ir,MACRO_MW=30))
