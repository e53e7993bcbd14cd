# own checks beside sign-off, each ending in a line CHECK NAME PASS|FAIL FIGURES

CHECKS_DIR = build/checks
CHECK_SECONDS = 1800
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)
ICG_MODEL = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS = sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv
CHECK_SIMULATE = $(SIMULATOR_EXE) sim -nospecify --threads 4 --seed 1
CHECK_ROUTER = $(ROUTER_EXE) -exit -no_init -threads 4

# inputs, for now the latest stage that the flow has reached
XPROP_NETLIST ?= $(SYNTH_DIR)/frc.v
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
VT_LAYOUT ?= $(RESULTS)/3_place.odb
CTS_LAYOUT ?= $(RESULTS)/4_cts.odb
CTS_SPEF ?=
FLOORPLAN_DEF ?= $(RESULTS)/2_1_floorplan.def
PLACED_DEF ?= $(RESULTS)/3_place.def

# $(call check_run,NAME,LOG,COMMAND): prints the check's line and fails unless it passed.
# A crash, a time-out or a missing line is a failure.
check_run = mkdir -p $(dir $(2)) && { timeout $(CHECK_SECONDS) $(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -m1 '^CHECK $(1) ' $(2)); \
	[ -n "$$line" ] || line="CHECK $(1) FAIL no result (exit $$status), see $(2)"; \
	echo "$$line"; [ $$status -eq 0 ] && case "$$line" in "CHECK $(1) PASS"*) true ;; *) false ;; esac; }

# $(call check_fails,NAME,LOG,COMMAND): on a bad input the check itself must report FAIL
check_fails = mkdir -p $(dir $(2)) && { timeout $(CHECK_SECONDS) $(3) > $(2) 2>&1; status=$$?; \
	line=$$(grep -m1 '^CHECK $(1) FAIL' $(2)); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it should: $$line"; \
	else echo "CHECK $(1) was not seen to fail on a bad input (exit $$status), see $(2)"; false; fi; }

# the kit's models cover RVT alone, and the three flavours share their function
netlist_as_rvt = mkdir -p $(dir $(2)) && sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(1) > $(2)

.PHONY: check-xprop check-xprop-netlist check-xprop-fails check-scan check-scan-fails \
	check-vt-mix check-vt-mix-fails check-clock-tree check-clock-tree-fails \
	check-cells-util check-cells-util-fails checks checks-fail

XPROP_BENCH = checks/xprop/frc_xprop_tb.sv

check-xprop:
	$(call check_run,xprop,$(CHECKS_DIR)/xprop/rtl.log,$(CHECK_SIMULATE) --top frc_xprop_tb \
	  $(ICG_MODEL) $(SRAM_MODELS) $(RTL_FILES) checks/xprop/frc_xprop_gates.sv $(XPROP_BENCH))

check-xprop-netlist:
	test -f $(XPROP_NETLIST) || { echo "CHECK xprop FAIL no netlist at $(XPROP_NETLIST)"; false; }
	$(call netlist_as_rvt,$(XPROP_NETLIST),$(CHECKS_DIR)/xprop/netlist.v)
	$(call check_run,xprop,$(CHECKS_DIR)/xprop/netlist.log,$(CHECK_SIMULATE) --top frc_xprop_tb +netlist \
	  $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS_DIR)/xprop/netlist.v $(XPROP_BENCH))

# a clock gate that ignores the reset
check-xprop-fails:
	$(call check_fails,xprop,$(CHECKS_DIR)/xprop/bad.log,$(CHECK_SIMULATE) --top frc_xprop_tb \
	  $(ICG_MODEL) $(SRAM_MODELS) $(filter-out rtl/frc_clock_gate.sv,$(RTL_FILES)) tests/cases/frc_clock_gate_no_reset.sv \
	  checks/xprop/frc_xprop_gates.sv $(XPROP_BENCH))

SCAN_BENCH = checks/scan_shift/frc_scan_macros.sv checks/scan_shift/frc_scan_probe.sv checks/scan_shift/frc_scan_shift_tb.sv

check-scan:
	test -f $(SCAN_NETLIST) || { echo "CHECK scan_shift FAIL no netlist at $(SCAN_NETLIST)"; false; }
	$(call netlist_as_rvt,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_shift/netlist.v)
	$(call check_run,scan_shift,$(CHECKS_DIR)/scan_shift/run.log,$(CHECK_SIMULATE) --top frc_scan_shift_tb \
	  +chains=$(SCAN_CHAINS) $(CELL_MODELS) $(CHECKS_DIR)/scan_shift/netlist.v $(SCAN_BENCH))

# chain 11 skips a flop
check-scan-fails:
	$(call check_fails,scan_shift,$(CHECKS_DIR)/scan_shift/bad.log,$(CHECK_SIMULATE) --top frc_scan_shift_tb \
	  +chains=tests/cases/scan_shift_broken_chains.txt $(CELL_MODELS) tests/cases/scan_shift_broken.v $(SCAN_BENCH))

check-vt-mix:
	$(call check_run,vt_mix,$(CHECKS_DIR)/vt_mix.log,env LAYOUT=$(VT_LAYOUT) LEFS="$(LEF_FILES)" \
	  $(CHECK_ROUTER) checks/vt_mix.tcl)

check-vt-mix-fails:
	$(call check_fails,vt_mix,$(CHECKS_DIR)/vt_mix_bad.log,env LAYOUT=tests/cases/vt_mix_bad.def LEFS="$(LEF_FILES)" \
	  $(CHECK_ROUTER) checks/vt_mix.tcl)

check-clock-tree:
	$(call check_run,clock_tree,$(CHECKS_DIR)/clock_tree.log,env LAYOUT=$(CTS_LAYOUT) SPEF=$(CTS_SPEF) \
	  LIBS="$(LIB_FILES)" LEFS="$(LEF_FILES)" SDC=constraints/frc_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_ROUTER) checks/clock_tree.tcl)

# a port register behind ten delay cells
check-clock-tree-fails:
	$(call check_fails,clock_tree,$(CHECKS_DIR)/clock_tree_bad.log,env LAYOUT=tests/cases/clock_tree_bad.def SPEF= \
	  LIBS="$(LIB_FILES)" LEFS="$(LEF_FILES)" SDC=tests/cases/clock_tree_bad.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_ROUTER) checks/clock_tree.tcl)

# two registers 40 to 60 ps apart, within the port-register bound of the mean: only the skew bar fails
check-clock-tree-skew-fails:
	$(call check_fails,clock_tree,$(CHECKS_DIR)/clock_tree_skew_bad.log,env LAYOUT=tests/cases/clock_tree_skew_bad.def SPEF= \
	  LIBS="$(LIB_FILES)" LEFS="$(LEF_FILES)" SDC=tests/cases/clock_tree_bad.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_ROUTER) checks/clock_tree.tcl)

check-cells-util:
	$(call check_run,cells_util,$(CHECKS_DIR)/cells_util.log,env FLOORPLAN=$(FLOORPLAN_DEF) PLACED=$(PLACED_DEF) \
	  LEFS="$(LEF_FILES)" $(CHECK_ROUTER) checks/cells_util.tcl)

check-cells-util-fails:
	$(call check_fails,cells_util,$(CHECKS_DIR)/cells_util_bad.log,env FLOORPLAN=tests/cases/cells_util_bad.def \
	  PLACED=tests/cases/cells_util_bad.def LEFS="$(LEF_FILES)" $(CHECK_ROUTER) checks/cells_util.tcl)

checks: check-xprop check-xprop-netlist check-scan check-vt-mix check-clock-tree check-cells-util

checks-fail: check-xprop-fails check-scan-fails check-vt-mix-fails check-clock-tree-fails check-clock-tree-skew-fails check-cells-util-fails

# The clock-tree step's hooks alone on the placed database (flow/trunk_trial.tcl), with the flow's tree
# settings and no timing repair, once with the placed clock trunk and once with the tree builder's own
# tree, in about three minutes. It prints the trunk's lines, the clock-tree check's line on each tree
# (clock wires estimated) and the hold misses before repair at FF on each (flow/hold_count.tcl).
TRIAL_DIR = build/trial
TRIAL_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -max_skew 40
TRIAL_FF_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
.PHONY: trial-trunk
trial-trunk: place
	mkdir -p $(TRIAL_DIR)
	for trunk in 1 0; do \
	  name=$$( [ $$trunk = 1 ] && echo trunk || echo builder ); \
	  env LIBS="$(LIB_FILES)" IN=$(RESULTS)/3_place.odb OUT=$(TRIAL_DIR)/$$name.odb SDC=constraints/frc_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) CTS_ARGS='$(TRIAL_CTS_ARGS)' FRC_CLOCK_TRUNK=$$trunk \
	    $(CHECK_ROUTER) flow/trunk_trial.tcl > $(TRIAL_DIR)/$$name.log 2>&1 || { tail -20 $(TRIAL_DIR)/$$name.log; exit 1; }; \
	  grep -hE "FLW-09(6[2-9]|7[1-4])" $(TRIAL_DIR)/$$name.log | cut -c1-200; \
	  env LAYOUT=$(TRIAL_DIR)/$$name.odb SPEF= LIBS="$(LIB_FILES)" SDC=constraints/frc_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHECK_ROUTER) checks/clock_tree.tcl > $(TRIAL_DIR)/$$name.clock_tree.log 2>&1; \
	  grep -m1 '^CHECK clock_tree ' $(TRIAL_DIR)/$$name.clock_tree.log || { echo "trial: no clock-tree result for $$name"; exit 1; }; \
	  env LIBS="$(TRIAL_FF_LIBS)" DB=$(TRIAL_DIR)/$$name.odb SDC=constraints/frc_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHECK_ROUTER) flow/hold_count.tcl > $(TRIAL_DIR)/$$name.hold.log 2>&1; \
	  grep -m1 '^HOLD ' $(TRIAL_DIR)/$$name.hold.log || { echo "trial: no hold count for $$name"; exit 1; }; \
	done

# Global routing of the clock-tree database with the trunk's nets under the rule that they are built
# with and under the two wide rules (flow/trunk_rules_trial.tcl), in about a minute each. It prints
# each rule's trunk nets that global routing took off M6 and M7.
TRIAL_RULES = built wide wide_spaced
.PHONY: trial-trunk-rules
trial-trunk-rules: cts
	mkdir -p $(TRIAL_DIR)
	for rule in $(TRIAL_RULES); do \
	  env DB=$(RESULTS)/4_cts.odb RULE=$$rule $(CHECK_ROUTER) flow/trunk_rules_trial.tcl \
	    > $(TRIAL_DIR)/rules_$$rule.log 2>&1 || { tail -20 $(TRIAL_DIR)/rules_$$rule.log; exit 1; }; \
	  sed -n '/^RULE /,$$p' $(TRIAL_DIR)/rules_$$rule.log; \
	done

# Hand-off views checked by use: the abstract and each corner's Liberty in a small parent that
# places the block (checks/views.tcl, MODE=model), against the hand-off netlist and SPEF timed
# flat under the same constraints (MODE=flat), compared by checks/views_compare.py.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
lower = $(shell echo $(1) | tr A-Z a-z)

# $(call views_sessions,VIEWS,MODEL_VIEWS,OUT_DIR,CORNER): a session that stops leaves no figures,
# which the comparison reports as a failure.
views_sessions = mkdir -p $(3)/$(4) && \
	{ env MODE=model CORNER=$(4) WORK_DIR=$(3)/$(4) LEFS="$(VIEWS_CHECK_LEFS)" VIEWS_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SDC=checks/views/parent.sdc $(CHECK_ROUTER) checks/views.tcl > $(3)/$(4)/model.log 2>&1; \
	  env MODE=flat CORNER=$(4) WORK_DIR=$(3)/$(4) LIBS="$(call view_libs,$(4))" NETLIST=$(1)/frc.v \
	    SPEF=$(1)/frc_$(call lower,$(4)).spef BLOCK_SDC=constraints/frc_func.sdc SDC=checks/views/parent.sdc \
	    $(CHECK_ROUTER) checks/views.tcl > $(3)/$(4)/flat.log 2>&1; true; }

.PHONY: check-views check-views-fails
check-views:
	rm -rf $(VIEWS_CHECK_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call views_sessions,$(VIEWS_DIR),$(VIEWS_DIR),$(VIEWS_CHECK_DIR),$(corner)) && ) true
	$(call check_run,views,$(VIEWS_CHECK_DIR)/compare.log,python3 checks/views_compare.py $(VIEWS_CHECK_DIR) $(VIEW_CORNERS))
	$(call check_run,lef_layers,$(VIEWS_CHECK_DIR)/lef_layers.log,python3 checks/views/lef_layers.py --lef $(VIEWS_DIR)/frc.lef --def $(PLACED_DEF))

# the SS Liberty with the setup arc of ls_valid 10 ps later, and the abstract without its M8 obstruction
check-views-fails:
	rm -rf $(VIEWS_CHECK_DIR)_bad
	mkdir -p $(VIEWS_CHECK_DIR)_bad/views
	sed '/^    LAYER M8 ;$$/,+1d' $(VIEWS_DIR)/frc.lef > $(VIEWS_CHECK_DIR)_bad/frc_no_m8.lef
	$(call check_fails,lef_layers,$(VIEWS_CHECK_DIR)_bad/lef_layers.log,python3 checks/views/lef_layers.py \
	  --lef $(VIEWS_CHECK_DIR)_bad/frc_no_m8.lef --def $(PLACED_DEF))
	cp $(VIEWS_DIR)/frc.lef $(VIEWS_CHECK_DIR)_bad/views/
	python3 checks/views/shift_arc.py $(VIEWS_DIR)/frc_ss.lib $(VIEWS_CHECK_DIR)_bad/views/frc_ss.lib ls_valid setup_rising 10
	$(call views_sessions,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)_bad/views,$(VIEWS_CHECK_DIR)_bad,SS)
	$(call check_fails,views,$(VIEWS_CHECK_DIR)_bad/compare.log,python3 checks/views_compare.py $(VIEWS_CHECK_DIR)_bad SS)
