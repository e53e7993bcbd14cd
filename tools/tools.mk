SYNTH_EXE := $(shell command -v gatesyn)
ROUTER_EXE := $(shell command -v laypnr)
EQUIV_EXE := $(shell command -v eqcheck)
SIMULATOR_EXE := $(shell command -v poppy)

# threads of synthesis, of the router's own sessions and of the equivalence proofs
export TOOL_THREADS ?= 8

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = mkdir -p $(1) && { PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; false; }; } && grep -h "FLOW-040" $(1)/synth.log

# the router runs the stock flow in place of OpenROAD
# Its tree builder spends skew on setup unless its own -max_skew bounds it, so the limit is added to CTS_ARGS.
# The router's own commands that the layout scripts use stand in router_hooks.tcl.
export FRC_ROUTER_HOOKS := $(CURDIR)/tools/router_hooks.tcl
ROUTER_FLOW_VARS = OPENROAD_EXE=$(ROUTER_EXE) YOSYS_EXE=$(shell command -v yosys) ROUTER_CTS_ARGS='-max_skew 40'

# one router session on a script: $(call router,SCRIPT,LOG)
router = $(ROUTER_EXE) -exit -no_init -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# the same at four threads, for the hand-off views: $(call view_router,SCRIPT,LOG)
view_router = $(ROUTER_EXE) -exit -no_init -threads 4 $(1) > $(2) 2>&1 || (tail -20 $(2); false)

# equivalence of the placed netlist with the RTL: $(call equivalence,SYNTH_NETLIST PLACED_NETLIST,RTL_FILES,WORK_DIR)
equivalence = tools/equivalence.sh $(1) $(3) $(2)

.PHONY: check-tools
check-tools:
	@test -x "$(SYNTH_EXE)" || { echo "gatesyn is not installed"; exit 1; }
	@test -x "$(ROUTER_EXE)" || { echo "laypnr is not installed"; exit 1; }
	@test -x "$(EQUIV_EXE)" || { echo "eqcheck is not installed"; exit 1; }
	@$(SYNTH_EXE) --version
	@$(ROUTER_EXE) -version
	@$(EQUIV_EXE) --version

# core outline at the planned utilization, from the synthesized cells: $(call outline,SYNTH_DIR)
outline = python3 tools/outline.py $(1)/cells.txt

# a mutant of the packer against the original, by the equivalence checker (tools/README.rst, Mutant proofs)
MUTANT_EQUIV_PATCH ?= tests/cases/mutants/s4_108_half_gate_open.patch
MUTANT_EQUIV_DIR ?= build/mutant_eq
.PHONY: mutant-equiv
mutant-equiv:
	PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=1 tools/mutant_equivalence.sh $(MUTANT_EQUIV_PATCH) $(MUTANT_EQUIV_DIR)

# the packer of PACKER_COMMIT against release 1.0's by the equivalence checker, with no bound on its inputs
PACKER_COMMIT ?= HEAD
PACKER_EQUIV_DIR ?= build/packer_eq
.PHONY: packer-equiv
packer-equiv:
	rm -rf $(PACKER_EQUIV_DIR)
	mkdir -p $(PACKER_EQUIV_DIR)/golden $(PACKER_EQUIV_DIR)/candidate
	for file in frc_clock_gate.sv frc_packer.sv; do \
	  git show $(RELEASE_COMMIT):rtl/$$file > $(PACKER_EQUIV_DIR)/golden/$$file && \
	  git show $(PACKER_COMMIT):rtl/$$file > $(PACKER_EQUIV_DIR)/candidate/$$file || exit 1; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) tools/packer_equivalence.sh $(PACKER_EQUIV_DIR)/golden $(PACKER_EQUIV_DIR)/candidate \
	  $(PACKER_EQUIV_DIR)/proof
# release 1.1's encoder against release 1.0's, by the equivalence checker (Tools, Encoder against
# release 1.0)
ENCODER_CHECKER_DIR ?= build/encoder_eq
ENCODER_CHECKER_LANES ?= 5
.PHONY: encoder-equiv-checker
encoder-equiv-checker:
	PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=3 tools/encoder_equivalence.sh $(ENCODER_CHECKER_DIR) $(ENCODER_CHECKER_LANES)
