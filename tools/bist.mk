# the TAP running the memory BIST on the final netlist, read from the layout copy that tools/checks.mk holds

BIST_DIR := $(BUILD)/bist-netlist
BIST_THREADS ?= 2
BIST_NETLIST ?= $(CHECK_NETLIST)
BIST_MACROS := $(foreach sub,0 1,$(foreach lane,0 1 2 3 4,u_sub$(sub).u_buffer.g_macro[$(lane)].u_sram.u_macro))

# macro 8 is u_sub1.u_buffer.g_macro[3], so that the fault run sees the order of subchannels and of lanes
BIST_STUCK_MACRO ?= 8
BIST_STUCK_BIT ?= 45
BIST_STUCK_LEVEL ?= 1
BIST_STUCK_NAME = $(word $(shell echo $$(( $(BIST_STUCK_MACRO) + 1 ))),$(BIST_MACROS))

# zero delay: the kit's cell models with their specify blocks off and no SDF
BIST_SIM = timeout 900 poppy sim --top bist_netlist_tb -nospecify --threads $(BIST_THREADS) --seed 1 -f $(BIST_DIR)/$@.f \
  $(if $(BIST_CLK_PERIOD),+clk_period_ns=$(BIST_CLK_PERIOD))

.PHONY: bist-netlist bist-netlist-run bist-netlist-bad

$(BIST_DIR)/kit_cells.v: tests/kit_cells.py $(KIT_MODELS)
	@mkdir -p $(@D)
	python3 tests/kit_cells.py --out $@ $(KIT_MODELS)

# every macro that the testbench names must be an instance of the netlist
define bist_inputs
	$(call need,bist-netlist,$(BIST_NETLIST) tests/bist_netlist_tb.sv tb/models/fakeregfile_128x64.sv)
	@for name in $(BIST_MACROS); do \
	  grep -qF "fakeregfile_128x64 \\$$name " $(BIST_NETLIST) || { echo "FAIL bist-netlist: no macro $$name in $(BIST_NETLIST)"; exit 1; }; \
	done
	@printf '%s\n' $(KIT_MODELS) $(BIST_DIR)/kit_cells.v tb/models/fakeregfile_128x64.sv $(BIST_NETLIST) tests/bist_netlist_tb.sv \
	  > $(BIST_DIR)/$@.f
	@date +%s > $(BIST_DIR)/$@.start
endef

bist_wall = echo "$@: $$(( $$(date +%s) - $$(cat $(BIST_DIR)/$@.start) )) s wall"

bist-netlist-run: CHECKS_DIR := $(BIST_DIR)
bist-netlist-run: check-layout $(BIST_DIR)/kit_cells.v
	$(bist_inputs)
	$(call expect_pass,bist-netlist,$(BIST_DIR)/bist_netlist.log,$(BIST_SIM))
	@$(bist_wall)

# one bit of one macro stuck: the run must fail on that macro alone and pass the other nine
bist-netlist-bad: CHECKS_BAD := $(BIST_DIR)/bad
bist-netlist-bad: check-layout $(BIST_DIR)/kit_cells.v
	$(bist_inputs)
	$(call expect_refusal,bist-netlist,$(BIST_DIR)/bad/bist_netlist.log,\
	  $(BIST_SIM) +sram_stuck=$(BIST_STUCK_MACRO):$(BIST_STUCK_BIT):$(BIST_STUCK_LEVEL))
	@log=$(BIST_DIR)/bad/bist_netlist.log; \
	grep "^bist-netlist: macro " $$log; \
	test $$(grep -c ": macro $(BIST_STUCK_MACRO) bit $(BIST_STUCK_BIT) stuck at $(BIST_STUCK_LEVEL)$$" $$log) -eq 1 \
	  || { echo "$@: the stuck bit was not planted in macro $(BIST_STUCK_MACRO) alone"; exit 1; }; \
	grep -qx "FAIL bist-netlist: 1 of 10 macros failed" $$log \
	  || { echo "$@: the run did not end on one failing macro"; exit 1; }; \
	grep -qxF "bist-netlist: macro $(BIST_STUCK_MACRO) $(BIST_STUCK_NAME) fail" $$log \
	  || { echo "$@: $(BIST_STUCK_NAME) does not read fail"; exit 1; }; \
	test $$(grep -c "^bist-netlist: macro [0-9] .* pass$$" $$log) -eq 9 \
	  || { echo "$@: the other nine macros do not all read pass"; exit 1; }; \
	echo "$@: fail on $(BIST_STUCK_NAME) alone, bit $(BIST_STUCK_BIT) stuck at $(BIST_STUCK_LEVEL)"
	@$(bist_wall)

# both runs go ahead even when the first fails, on one copy of the layout
bist-netlist: check-layout
	@failed=""; for target in bist-netlist-run bist-netlist-bad; do \
	  $(MAKE) --no-print-directory HOLD_LAYOUT=1 $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bist-netlist: failed:$$failed"; exit 1; fi; \
	echo "PASS bist-netlist: the fault-free run passed and the stuck bit failed $(BIST_STUCK_NAME) alone"
