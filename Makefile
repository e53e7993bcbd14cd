.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
-include tools/checks.mk tools/sim.mk tools/activity.mk tools/idle.mk checks/release_equiv/release.mk

SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/frc/base
LOGS = $(FLOW_DIR)/logs/asap7/frc/base
REPORTS = $(FLOW_DIR)/reports/asap7/frc/base
LIB_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# DFFHQx4 is barred for the scan swap. The platform sets this list, so it goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=8 SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/frc.v DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(ROUTER_FLOW_VARS) $(FLOW_ARGS)

.PHONY: FORCE all synth outline place views cts grt route gds routed-timing clock-latency signoff handoff integration-tables picture layout-picture trunk-picture timing check-flow check-flow-fails check-floorplan check-floorplan-fails equiv equiv-fails early lock ci ci-flow clean

all: place

# A stage is redone when the content of its inputs changes, not their dates. Each stage has a stamp that
# holds the checksums of its inputs, upstream results included, and is rewritten only when they differ.
STAMPS = build/stamps
define stamp_rule
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
FORCE:

# synthesis
synth: $(SYNTH_DIR)/frc.v
$(eval $(call stamp_rule,synth,$(RTL_FILES) constraints/frc_func.sdc tools/synth.tcl tools/tools.mk))
$(SYNTH_DIR)/frc.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

outline: $(SYNTH_DIR)/frc.v
	$(call outline,$(SYNTH_DIR))

# floorplan, pins, macros, taps, grid, scan, global placement and repair
place: $(RESULTS)/3_place.odb
FLOW_HOOKS = flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/resize.tcl
$(eval $(call stamp_rule,place,$(SYNTH_DIR)/frc.v flow/config.mk $(FLOW_HOOKS) constraints/frc_func.sdc))
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	rm -rf $(FLOW_DIR)
	$(ORFS) place
	$(MAKE) --no-print-directory views

$(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory views

# a DEF of each stage, and the placed netlist
views:
	for odb in $(RESULTS)/2_*.odb $(RESULTS)/3_*.odb; do \
	  ODB=$$odb $(call router,flow/save_views.tcl,$${odb%.odb}.views.log) || exit 1; \
	done

# clock tree, global and detailed routing, fill and GDS, each stage from the one saved before
ORFS_LATE = $(ORFS) -o $(CURDIR)/$(RESULTS)/3_place.odb -o $(CURDIR)/$(RESULTS)/3_place.sdc
save_view = ODB=$(1) $(call router,flow/save_views.tcl,$(basename $(1)).views.log)

# The tree builder's own tree is built from the port by default; FRC_CLOCK_TRUNK=1 builds the placed
# trunk of flow/clock_trunk.tcl instead, for comparison. Its value is an input of the clock-tree stage.
export FRC_CLOCK_TRUNK ?= 0
$(STAMPS)/cts.vars: FORCE
	@mkdir -p $(STAMPS)
	@echo "FRC_CLOCK_TRUNK=$(FRC_CLOCK_TRUNK) $(ROUTER_FLOW_VARS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

cts: $(RESULTS)/4_cts.odb
$(eval $(call stamp_rule,cts,$(RESULTS)/3_place.odb $(STAMPS)/cts.vars flow/cts_pre.tcl flow/clock_trunk.tcl flow/cts_post.tcl flow/scan_restitch.tcl tools/router_hooks.tcl))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_LATE) cts
	$(call save_view,$@)

grt: $(RESULTS)/5_1_grt.odb
$(eval $(call stamp_rule,grt,$(RESULTS)/4_cts.odb flow/grt_post.tcl))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS_LATE) grt
	$(call save_view,$@)

route: $(RESULTS)/5_route.odb
$(eval $(call stamp_rule,route,$(RESULTS)/5_1_grt.odb))
$(RESULTS)/5_2_route.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS_LATE) $(CURDIR)/$(RESULTS)/5_2_route.odb
	$(call save_view,$@)

# the last hold repair and leakage recovery on the routed database, then the fillers (flow/eco.tcl)
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
SLOW_LIBS = $(LIB_FILES)
FAST_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2[12]*.lib*)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
$(eval $(call stamp_rule,eco,$(RESULTS)/5_2_route.odb flow/eco.tcl tools/router_hooks.tcl constraints/frc_func.sdc))
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SDC=constraints/frc_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  IN=$(RESULTS)/5_2_route.odb OUT=$(RESULTS)/5_3_fillcell.odb FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(call router,flow/eco.tcl,$(LOGS)/5_3_eco.log)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(call save_view,$@)

# The merge writes the build time into the GDS's library and structure headers. They are dated at
# SOURCE_DATE_EPOCH, or 1970-01-01 when it is unset, so that the stream repeats. A GDS whose dates
# could not be set is removed, since make would otherwise take it as done.
gds: $(RESULTS)/6_final.gds
$(eval $(call stamp_rule,final,$(RESULTS)/5_route.odb flow/final_pre.tcl flow/gds_dates.py))
$(RESULTS)/6_final.gds $(RESULTS)/6_final.def &: $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS_LATE) finish
	python3 flow/gds_dates.py set $(RESULTS)/6_final.gds || { rm -f $(RESULTS)/6_final.gds; false; }

# two GDS compared record by record with their dates masked, for views built before the dates were fixed
.PHONY: compare-gds gds-fails
compare-gds:
	@test -n "$(GDS_A)" -a -n "$(GDS_B)" || { echo "compare-gds needs GDS_A=... GDS_B=..."; false; }
	python3 flow/gds_dates.py compare $(GDS_A) $(GDS_B)

# Dating must fail on a truncated stream and on a file that is no stream, and the compare must find a
# shape moved by 1 nm between two streams of different dates. The compare exits 1 on a difference and
# 2 on a bad stream, so only 1 counts here.
gds-fails:
	mkdir -p build/checks/gds
	cp tests/cases/gds_truncated.gds tests/cases/floorplan_bad.def build/checks/gds/
	! python3 flow/gds_dates.py set build/checks/gds/gds_truncated.gds
	! python3 flow/gds_dates.py set build/checks/gds/floorplan_bad.def
	python3 flow/gds_dates.py compare tests/cases/gds_case.gds tests/cases/gds_case_moved.gds; test $$? -eq 1

# routed timing at SS and FF on the flow's extraction, in the functional mode
FF_LIB_FILES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_FF_nldm_2[12]*.lib*)) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
routed-timing:
	CORNER=SS LIBS="$(LIB_FILES)" SDC=constraints/frc_func.sdc ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	  $(call router,flow/routed_timing.tcl,$(FLOW_DIR)/timing_routed_ss.rpt)
	CORNER=FF LIBS="$(FF_LIB_FILES)" SDC=constraints/frc_func.sdc ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	  $(call router,flow/routed_timing.tcl,$(FLOW_DIR)/timing_routed_ff.rpt)
	grep -hE "^(corner|tns|worst)" $(FLOW_DIR)/timing_routed_ss.rpt $(FLOW_DIR)/timing_routed_ff.rpt

# clock latency at SS with and without the constraints' driving cell on the clock ports,
# which sign-off's figures include and the timing models leave out
clock-latency:
	sed '/set_driving_cell/d' constraints/frc_func.sdc > $(FLOW_DIR)/frc_no_driver.sdc
	CORNER=SS LIBS="$(LIB_FILES)" SDC=constraints/frc_func.sdc ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS_DIR)/frc_ss.spef \
	  $(call router,flow/clock_latency.tcl,$(FLOW_DIR)/clock_latency_driver.rpt)
	CORNER=SS LIBS="$(LIB_FILES)" SDC=$(FLOW_DIR)/frc_no_driver.sdc ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS_DIR)/frc_ss.spef \
	  $(call router,flow/clock_latency.tcl,$(FLOW_DIR)/clock_latency_no_driver.rpt)
	grep -H "^mean_arrival" $(FLOW_DIR)/clock_latency_driver.rpt $(FLOW_DIR)/clock_latency_no_driver.rpt

# the whole sign-off run on the routed design, and the own checks on it
ROUTED_CHECKS = check-xprop check-xprop-netlist check-scan check-vt-mix check-clock-tree check-cells-util check-views
ROUTED_INPUTS = XPROP_NETLIST=$(RESULTS)/6_final.v SCAN_NETLIST=$(RESULTS)/6_final.v \
	VT_LAYOUT=$(RESULTS)/6_final.odb CTS_LAYOUT=$(RESULTS)/6_final.odb CTS_SPEF=$(RESULTS)/6_final.spef \
	PLACED_DEF=$(RESULTS)/6_final.def

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
# sign-off's rebuilt check reads the views, so they are built first
signoff: handoff
	status=0; \
	signoff run signoff/frc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/frc || status=1; \
	$(MAKE) --no-print-directory -k $(ROUTED_INPUTS) $(ROUTED_CHECKS) || status=1; \
	exit $$status

# hand-off views in build/views
# The SPEF is extracted by OpenROAD from the final DEF, as sign-off extracts it, because the
# router's own extraction read 11% more capacitance than sign-off's on run G. Each corner's
# Liberty is written in a session of its own, from that SPEF and the SDC without its driving cell.
VIEWS_DIR = build/views
HANDOFF_DIR = build/handoff
VIEW_CORNERS = SS TT FF
view_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_$(1)_nldm_2[12]*.lib*)) \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
UNCOMMITTED_VIEWS = frc.gds frc.v $(foreach corner,$(VIEW_CORNERS),frc_$(shell echo $(corner) | tr A-Z a-z).spef)

handoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	rm -rf $(VIEWS_DIR) $(HANDOFF_DIR)
	mkdir -p $(VIEWS_DIR) $(HANDOFF_DIR)
	LEFS="$(LEF_FILES)" DEF=$(RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) CORNERS="$(VIEW_CORNERS)" VIEWS_DIR=$(VIEWS_DIR) \
	  openroad -no_splash -no_init -threads 1 -exit flow/extract_spef.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract.log; false; }
	sed '/set_driving_cell/d' constraints/frc_func.sdc > $(HANDOFF_DIR)/frc_views.sdc
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) LIBS="$(call view_libs,$(corner))" ODB=$(RESULTS)/6_final.odb \
	  SPEF=$(VIEWS_DIR)/frc_$(shell echo $(corner) | tr A-Z a-z).spef SDC=$(HANDOFF_DIR)/frc_views.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $(call view_router,flow/handoff_views.tcl,$(HANDOFF_DIR)/$(corner).log) && ) true
	cp constraints/frc_func.sdc constraints/frc_shift.sdc $(VIEWS_DIR)/
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/frc.gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/frc.v
	{ echo "# generated by make handoff: bytes and SHA-256 of the views that are not committed"; \
	  for view in $(UNCOMMITTED_VIEWS); do \
	    echo "$$view $$(stat -c %s $(VIEWS_DIR)/$$view) $$(sha256sum $(VIEWS_DIR)/$$view | cut -d' ' -f1)"; \
	  done; } > $(VIEWS_DIR)/frc_checksums.txt
	cat $(VIEWS_DIR)/frc_vt_mix.txt $(VIEWS_DIR)/frc_checksums.txt

# pin and port-timing tables of the integration notes, from the committed views
HANDOFF_RUN ?= whole run G (commit 12801da)
integration-tables:
	python3 flow/integration_tables.py --views views --run "$(HANDOFF_RUN)" --document doc/integration.rst

picture: doc/frc_placed.png
doc/frc_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def LEFS="$(LEF_FILES)" IMAGE=$@ \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

trunk-picture: doc/frc_trunk.png
doc/frc_trunk.png: $(RESULTS)/6_final.def flow/trunk_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def LEFS="$(LEF_FILES)" IMAGE=$@ \
	  openroad -exit -no_init flow/trunk_picture.tcl > $(FLOW_DIR)/trunk_picture.log 2>&1

# the top of the clock tree: the trunk, or the port's net and the two levels that carry the double spacing
PICTURE_CLOCK_NETS = $(if $(filter 1,$(FRC_CLOCK_TRUNK)),clknet_trunk*,clk clknet_0_clk clknet_1_* clknet_2_*)
layout-picture: doc/frc_layout.png
doc/frc_layout.png: $(RESULTS)/6_final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def LEFS="$(LEF_FILES)" IMAGE=$@ CLOCK_NETS="$(PICTURE_CLOCK_NETS)" \
	  openroad -exit -no_init flow/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1

# placed timing at SS in the functional mode, with the worst endpoints by unit
timing:
	LIBS="$(LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/frc_func.sdc ODB=$(RESULTS)/3_place.odb \
	  $(call router,flow/timing_report.tcl,$(FLOW_DIR)/timing_placed.rpt)
	grep -E "^(tns|wns|worst)|failing endpoints" $(FLOW_DIR)/timing_placed.rpt

# checks on the flow's logs and the placed design
check-flow:
	LIBS="$(LIB_FILES)" SDC=constraints/frc_func.sdc ODB=$(RESULTS)/3_place.odb \
	  $(call router,checks/placed.tcl,$(FLOW_DIR)/check_placed.log)
	python3 checks/flow_logs.py $(LOGS) $(FLOW_DIR)/check_placed.log

check-flow-fails:
	! python3 checks/flow_logs.py tests/cases/check_placed_bad.log

FLOORPLAN_CHECK = LEFS="$(LEF_FILES)" openroad -exit -no_init checks/floorplan.tcl

check-floorplan:
	status=0; \
	STAGE=floorplan CONFIG=flow/config.mk DEF=$(RESULTS)/2_1_floorplan.def $(FLOORPLAN_CHECK) || status=1; \
	STAGE=placed CONFIG=flow/config.mk DEF=$(RESULTS)/3_place.def $(FLOORPLAN_CHECK) || status=1; \
	exit $$status

# the check must fail on a floorplan that breaks each rule
check-floorplan-fails:
	! STAGE=floorplan CONFIG=tests/cases/floorplan_bad.mk DEF=tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK)
	! STAGE=placed CONFIG=tests/cases/floorplan_bad.mk DEF=tests/cases/floorplan_bad.def $(FLOORPLAN_CHECK)

equiv:
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	  $(call equivalence,$(SYNTH_DIR)/frc.v $(RESULTS)/3_place.v,$(RTL_FILES),build/eq)

# the proof must fail on RTL whose x reaches a port, here the APB read data between reads
EQUIV_BAD_DIR = build/eq_bad
EQUIV_BAD_RTL = $(subst rtl/frc_apb.sv,tests/cases/frc_apb_prdata_x.sv,$(RTL_FILES))
equiv-fails:
	rm -rf $(EQUIV_BAD_DIR)
	$(call synthesize,$(EQUIV_BAD_DIR)/synth,$(EQUIV_BAD_RTL))
	! env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_STAGES=$(EQUIV_BAD_DIR)/synth/stages \
	  $(call equivalence,$(EQUIV_BAD_DIR)/synth/frc.v $(EQUIV_BAD_DIR)/synth/frc.v,$(EQUIV_BAD_RTL),$(EQUIV_BAD_DIR)/proof)

# Each survivor of the mutant draws is proved against the original RTL, in a miter of the units that its
# argument needs (checks/mutants/survivors.txt), and each prints PROVED, REFUTED or UNDECIDED. REFUTED and
# UNDECIDED are listed as misses in Verification (Mutant proofs), never as passes, so the target fails on
# either. Four proofs run at a time, each on one thread, and MUTANTS='NAME ...' picks some of them.
MUTANT_DIR ?= build/mutants
MUTANT_JOBS ?= 4
MUTANTS ?=
.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	python3 checks/mutants/run_all.py checks/mutants/survivors.txt $(MUTANT_DIR) $(MUTANT_JOBS) $(MUTANTS)

# the same proofs must refute mutants that the testbench catches, in the encoder, packer, block-store and
# eviction miters and in the packer lemma
mutant-proofs-fails:
	mkdir -p $(MUTANT_DIR)
	python3 checks/mutants/run_all.py checks/mutants/caught.txt $(MUTANT_DIR) $(MUTANT_JOBS) > $(MUTANT_DIR)/caught.txt; \
	  status=$$?; cat $(MUTANT_DIR)/caught.txt; test $$status -ne 0 && ! grep -v ': REFUTED (' $(MUTANT_DIR)/caught.txt

# The packer against release 1.0's (RELEASE_COMMIT, copied out of git) in a miter in which the encoder gives
# no subblock more than 8 bits, and the encoder's own proof of that bound; both must be PROVED. The fails
# target must refute the packer with one payload bit inverted, and the bound cut to 7 bits.
RELEASE_COMMIT ?= c8f42b1
RELEASE_DIR ?= build/release
RELEASE_R10 = $(RELEASE_DIR)/r10/frc_clock_gate.sv $(RELEASE_DIR)/r10/frc_packer.sv
ENCODER_FILES = rtl/frc_clock_gate.sv rtl/frc_cost_lane.sv rtl/frc_cap_error.sv rtl/frc_encoder.sv
PROVE = python3 checks/mutants/prove.py
.PHONY: release-copy packer-release-proofs packer-release-proofs-fails
release-copy:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/r10
	git show $(RELEASE_COMMIT):rtl/frc_packer.sv > $(RELEASE_DIR)/r10/frc_packer.sv
	git show $(RELEASE_COMMIT):rtl/frc_clock_gate.sv > $(RELEASE_DIR)/r10/frc_clock_gate.sv
	git diff --no-color --no-ext-diff $(RELEASE_COMMIT) -- rtl/frc_clock_gate.sv rtl/frc_packer.sv > $(RELEASE_DIR)/packer.patch

packer-release-proofs: release-copy
	$(PROVE) packer_release --patch $(RELEASE_DIR)/packer.patch --miter checks/mutants/packer_range_miter.sv \
	  --out $(RELEASE_DIR)/packer --engine pdr --seconds 1500 $(RELEASE_R10) & \
	$(PROVE) encoder_range --patch - --miter checks/mutants/encoder_range.sv \
	  --out $(RELEASE_DIR)/encoder --engine pdr --seconds 1500 $(ENCODER_FILES) & \
	wait
	grep -q ': PROVED (' $(RELEASE_DIR)/packer/verdict.txt
	grep -q ': PROVED (' $(RELEASE_DIR)/encoder/verdict.txt

packer-release-proofs-fails: release-copy
	sed 's/payload <= payload_next;/payload <= payload_next ^ 140'\''(1);/' rtl/frc_packer.sv > $(RELEASE_DIR)/inverted.sv
	! cmp -s rtl/frc_packer.sv $(RELEASE_DIR)/inverted.sv
	diff -u --label a/rtl/frc_packer.sv --label b/rtl/frc_packer.sv $(RELEASE_DIR)/r10/frc_packer.sv $(RELEASE_DIR)/inverted.sv \
	  > $(RELEASE_DIR)/inverted.patch; test $$? -eq 1
	sed 's/<= 5.d8)/<= 5'\''d7)/; s/module encoder_range /module encoder_range_seven /' checks/mutants/encoder_range.sv \
	  > $(RELEASE_DIR)/encoder_range_seven.sv
	! cmp -s checks/mutants/encoder_range.sv $(RELEASE_DIR)/encoder_range_seven.sv
	$(PROVE) packer_inverted --patch $(RELEASE_DIR)/inverted.patch --miter checks/mutants/packer_range_miter.sv \
	  --out $(RELEASE_DIR)/inverted --engine pdr --seconds 1500 $(RELEASE_R10) & \
	$(PROVE) encoder_range_seven --patch - --miter $(RELEASE_DIR)/encoder_range_seven.sv \
	  --out $(RELEASE_DIR)/seven --engine pdr --seconds 1500 $(ENCODER_FILES) & \
	wait
	grep -q ': REFUTED (' $(RELEASE_DIR)/inverted/verdict.txt
	grep -q ': REFUTED (' $(RELEASE_DIR)/seven/verdict.txt

# the decoder against release 1.0's at its ports, in a miter with lemmas that relate their stages (Decoder
# area at release 1.1); the failing case inverts one bit of the clamp and must be refuted at the ports
DECODER_PROOF_DIR ?= build/decoder_proof
.PHONY: decoder-proof decoder-proof-fails
decoder-proof:
	python3 checks/decoder/prove.py --out $(DECODER_PROOF_DIR)/equal

decoder-proof-fails:
	! python3 checks/decoder/prove.py --out $(DECODER_PROOF_DIR)/flipped --patch tests/cases/decoder_clamp_bit.patch
	grep -q ': REFUTED (ports_texels' $(DECODER_PROOF_DIR)/flipped/verdict.txt
# The release 1.1 encoder against release 1.0's (Runs, Encoder of release 1.1 against release 1.0). One
# proof runs for each LANES, side by side on one thread each, and prints PROVED, REFUTED or UNDECIDED. The
# target passes only when every LANES is PROVED.
ENCODER_EQUIV_DIR ?= build/encoder_equiv
ENCODER_EQUIV_LANES ?= 3 5 9
ENCODER_EQUIV_SECONDS ?= 3600
.PHONY: encoder-equiv encoder-equiv-fails
encoder-equiv:
	rm -rf $(ENCODER_EQUIV_DIR)/lanes* && mkdir -p $(ENCODER_EQUIV_DIR)
	for lanes in $(ENCODER_EQUIV_LANES); do \
	  python3 checks/encoder_equiv/prove.py --lanes $$lanes --out $(ENCODER_EQUIV_DIR)/lanes$$lanes \
	    --seconds $(ENCODER_EQUIV_SECONDS) > $(ENCODER_EQUIV_DIR)/lanes$$lanes.log 2>&1 & \
	done; wait
	@status=0; for lanes in $(ENCODER_EQUIV_LANES); do \
	  verdict=$(ENCODER_EQUIV_DIR)/lanes$$lanes/verdict.txt; \
	  if [ -f $$verdict ]; then cat $$verdict; else echo "LANES=$$lanes: UNDECIDED (no verdict, see $(ENCODER_EQUIV_DIR)/lanes$$lanes.log)"; fi; \
	  grep -q ": PROVED (" $$verdict 2>/dev/null || status=1; \
	done; exit $$status

# the proof must refute an encoder whose error unit works one bit above the cap
ENCODER_EQUIV_BAD = tests/cases/encoder_cap_error_above_cap.patch
encoder-equiv-fails:
	rm -rf $(ENCODER_EQUIV_DIR)/bad && mkdir -p $(ENCODER_EQUIV_DIR)
	python3 checks/encoder_equiv/prove.py --lanes 5 --out $(ENCODER_EQUIV_DIR)/bad --patch $(ENCODER_EQUIV_BAD) \
	  --seconds $(ENCODER_EQUIV_SECONDS) > $(ENCODER_EQUIV_DIR)/bad.log 2>&1 || true
	@cat $(ENCODER_EQUIV_DIR)/bad/verdict.txt 2>/dev/null || echo "LANES=5: UNDECIDED (no verdict, see $(ENCODER_EQUIV_DIR)/bad.log)"
	@grep -q ": REFUTED (" $(ENCODER_EQUIV_DIR)/bad/verdict.txt

# the abstract check on a small layout and its abstract, and on the same abstract without its M8 obstruction
LEF_LAYERS_DIR = build/checks/lef_layers
.PHONY: check-lef-layers-cases
check-lef-layers-cases:
	$(call check_run,lef_layers,$(LEF_LAYERS_DIR)/case.log,python3 checks/views/lef_layers.py \
	  --lef tests/cases/lef_layers_case.lef --def tests/cases/lef_layers_case.def)
	$(call check_fails,lef_layers,$(LEF_LAYERS_DIR)/no_m8.log,python3 checks/views/lef_layers.py \
	  --lef tests/cases/lef_layers_no_m8.lef --def tests/cases/lef_layers_case.def)

early:
	signoff run signoff/frc.toml -j 8 --early $(RESULTS)/3_place.def --out build/signoff/early

lock:
	signoff run signoff/frc.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci

# the testbench and the flow run side by side
CI_FLOW_STEPS = place check-flow check-flow-fails equiv early check-floorplan check-floorplan-fails sim-model sim-ram sim-ram-fails sim-ram-gate-fails unit-encoder checks-fail gds-fails check-xprop check-lef-layers-cases unit-readmerge unit-readmerge-fails unit-evict unit-evict-fails
# Every step runs, a failed one too, and the summary names the failures.
CI_DIR = build/ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -j 2 ci-lock ci-flow
	@failed="$$(cat $(CI_DIR)/failed 2>/dev/null | tr '\n' ' ')"; count=$$(echo $$failed | wc -w); \
	echo "ci: $$(( $(words lock $(CI_FLOW_STEPS)) - count )) passed, $$count failed$${failed:+ ($$failed)}"; \
	[ $$count -eq 0 ]

ci-lock:
	$(MAKE) --no-print-directory lock || echo lock >> $(CI_DIR)/failed

ci-flow:
	for step in $(CI_FLOW_STEPS); do \
	  $(MAKE) --no-print-directory -j 1 $$step || echo $$step >> $(CI_DIR)/failed; \
	done

# build steps of the faults that sign-off plants in its copy of the project (tests/faults/)
FAULTS_DIR = build/checks/faults
.PHONY: fault-restitch fault-slvt

# the stitch again on the database saved before it, into the netlist and chain list that check-scan reads
fault-restitch:
	mkdir -p $(FAULTS_DIR) $(dir $(SCAN_CHAINS))
	env LIBS="$(LIB_FILES)" IN=$(RESULTS)/3_2_place_iop.odb REPORTS_DIR=$(dir $(SCAN_CHAINS)) NETLIST=$(SCAN_NETLIST) \
	  $(CHECK_ROUTER) tests/faults/scan_restitch.tcl > $(FAULTS_DIR)/restitch.log 2>&1 || { tail -20 $(FAULTS_DIR)/restitch.log; false; }
	grep -h "FLW-0921" $(FAULTS_DIR)/restitch.log

# RVT cells of the north half swapped to SLVT in the layout that check-vt-mix reads
fault-slvt:
	mkdir -p $(FAULTS_DIR)
	env LAYOUT=$(VT_LAYOUT) $(CHECK_ROUTER) tests/faults/vt_slvt_swap.tcl > $(FAULTS_DIR)/slvt.log 2>&1 || { tail -20 $(FAULTS_DIR)/slvt.log; false; }
	grep -h "^swapped" $(FAULTS_DIR)/slvt.log

clean:
	rm -rf build/synth build/flow build/eq $(STAMPS)
