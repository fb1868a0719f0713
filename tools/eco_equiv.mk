# equivalence checks of the ECO against release 1.0, register by register

ECO_DIR ?= $(BUILD)/eco
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/synth/rda.v
ECO_NETLIST ?= $(ECO_DIR)/flow/final.v
ECO_RELEASE_NETLIST ?= $(BUILD)/flow/final.v
ECO_EQUIV_THREADS ?= 4
ECO_EQUIV_BUDGET ?= 300

# The revision changes the register file's read multiplexer alone (the ID constant and STATUS bits 5:4),
# so only the registers of the read word and the read data held for the register port may differ.
ECO_ALLOWED := u_regfile.word_q* u_regfile.rdata_q*

# Registers are paired by name with scan_en held low. The scan outputs come off both sides, and the
# lockup latches, which exist on the scan path of the layout alone, become wires.
ECO_EQUIV_JOB = python3 -B tools/eco_equiv.py job --design design.json --golden $(ECO_RELEASE_NETLIST) \
  $(addprefix --lib ,$(EQUIV_LIBS)) --constant scan_en=0 --remove-port scan_out --bypass-latch 'scan_chain*_lockup*' \
  --threads $(ECO_EQUIV_THREADS) --budget $(ECO_EQUIV_BUDGET)

# eqcheck runs in the real path of its folder, and the helper judges its exit code and report. The
# time-out only catches a run that overstays its own wall budget.
# eco_eqcheck: folder, judge options, the judge's exit code that passes
define eco_eqcheck
	@cd $(1) && cd "$$(pwd -P)" && \
	  { timeout $$(( 2 * $(ECO_EQUIV_BUDGET) )) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.exit; }
	@grep -h "Verdict" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out
	@python3 -B tools/eco_equiv.py judge --work $(1) $(2); status=$$?; \
	  [ $$status = $(3) ] || { echo "eco_equiv: exit $$status where $(3) passes"; exit 1; }
endef

.PHONY: eco-registers eco-equiv eco-equiv-bad

# Registers whose next state differs between the release layout and the synthesized revision. The list
# is only believed once a second run, with the data inputs of the listed registers cut on both sides,
# proves the two netlists equivalent.
eco-registers: $(ECO_SYNTH_NETLIST)
	@rm -f $(ECO_DIR)/cone/registers.txt $(ECO_DIR)/cone/registers.tsv
	@$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/registers
	$(call eco_eqcheck,$(ECO_DIR)/registers,,0)
	@$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/registers/cut --cut $(ECO_DIR)/registers/differing.txt
	$(call eco_eqcheck,$(ECO_DIR)/registers/cut,--equivalent,0)
	@mkdir -p $(ECO_DIR)/cone && cp $(ECO_DIR)/registers/registers.txt $(ECO_DIR)/registers/registers.tsv $(ECO_DIR)/cone/
	@echo "eco-registers: $$(wc -l < $(ECO_DIR)/cone/registers.txt) registers in $(ECO_DIR)/cone/registers.txt"

# the ECO's layout against release 1.0, cut the same way
eco-equiv: $(ECO_NETLIST)
	@$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/equiv
	$(call eco_eqcheck,$(ECO_DIR)/equiv,$(addprefix --allow ,$(ECO_ALLOWED)),0)
	@$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/equiv/cut --cut $(ECO_DIR)/equiv/differing.txt
	$(call eco_eqcheck,$(ECO_DIR)/equiv/cut,--equivalent,0)
	@echo "eco-equiv: the netlist differs from release 1.0 at the allowed registers alone"

# A copy with two inputs of one more gate swapped must be refused for the points that it adds (exit 10):
# by the first run, or, where that run leaves points undecided under load, by the run with the allowed
# registers cut. No answer, or no difference at all, fails here too.
eco-equiv-bad: $(ECO_NETLIST)
	@$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/equiv/bad --swap-pins AO21x1_ASAP7_75t_L:A1:B
	@cd $(ECO_DIR)/equiv/bad && cd "$$(pwd -P)" && \
	  { timeout $$(( 2 * $(ECO_EQUIV_BUDGET) )) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.exit; }
	@python3 -B tools/eco_equiv.py judge --work $(ECO_DIR)/equiv/bad $(addprefix --allow ,$(ECO_ALLOWED)); status=$$?; \
	if [ $$status = 10 ]; then echo "eco-equiv-bad: the copy with swapped pins is refused"; exit 0; fi; \
	[ $$status = 0 ] || { echo "eco_equiv: exit $$status where 10 or 0 goes on"; exit 1; }; \
	$(ECO_EQUIV_JOB) --candidate $< --work $(ECO_DIR)/equiv/bad/cut --cut $(ECO_DIR)/equiv/bad/differing.txt \
	  --swap-pins AO21x1_ASAP7_75t_L:A1:B && \
	cd $(ECO_DIR)/equiv/bad/cut && cd "$$(pwd -P)" && \
	  { timeout $$(( 2 * $(ECO_EQUIV_BUDGET) )) eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > eqcheck.exit; } && \
	cd - > /dev/null && python3 -B tools/eco_equiv.py judge --work $(ECO_DIR)/equiv/bad/cut --equivalent; status=$$?; \
	[ $$status = 10 ] || { echo "eco_equiv: exit $$status where 10 passes"; exit 1; }; \
	echo "eco-equiv-bad: the copy with swapped pins is refused once the allowed registers are cut"
