# workload activity of the SRAM ports, register banks and clock gates
ACTIVITY_DIR ?= build/activity
ACTIVITY_SIM ?= $(shell command -v poppy)
ACTIVITY_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ACTIVITY_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ACTIVITY_REGISTERS ?= build/synth/registers.tsv
ACTIVITY_TEST ?= +test=workload +period_ns=0.909

.PHONY: activity activity-fails

# the probe is bound into the design, so the bench and the RTL stay as they are
activity:
	test -n "$(ACTIVITY_SIM)" || { echo "ACTIVITY FAIL no simulator"; false; }
	mkdir -p $(ACTIVITY_DIR)
	rm -f $(ACTIVITY_DIR)/sram_ports.tsv $(ACTIVITY_DIR)/banks.tsv $(ACTIVITY_DIR)/gates.tsv $(ACTIVITY_DIR)/summary.txt
	$(ACTIVITY_SIM) sim --threads 1 -nospecify --timescale 1ns/1ps --top frc_tb --seed 1 \
		$(ACTIVITY_CELLS) sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv $(ACTIVITY_RTL) \
		model/frc_ref_pkg.sv tb/frc_tb.sv checks/activity/frc_activity.sv \
		$(ACTIVITY_TEST) > $(ACTIVITY_DIR)/workload.log 2>&1 \
		|| { tail -5 $(ACTIVITY_DIR)/workload.log; echo "ACTIVITY FAIL simulator exit"; false; }
	grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/workload.log || { echo "ACTIVITY FAIL no BENCH PASS"; false; }
	python3 checks/activity/activity_tables.py $(ACTIVITY_DIR)/workload.log --out $(ACTIVITY_DIR) \
		--registers $(ACTIVITY_REGISTERS)

# the tables must refuse a log without a passing bench
activity-fails:
	mkdir -p $(ACTIVITY_DIR)
	! python3 checks/activity/activity_tables.py tests/cases/activity_no_pass.log --out $(ACTIVITY_DIR)/bad \
		> $(ACTIVITY_DIR)/bad.log 2>&1
	cat $(ACTIVITY_DIR)/bad.log
	grep -q 'has no BENCH PASS line' $(ACTIVITY_DIR)/bad.log
	test ! -e $(ACTIVITY_DIR)/bad/banks.tsv
