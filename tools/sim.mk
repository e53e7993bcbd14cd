SIM_EXE := $(shell command -v poppy)
SIM_DIR := build/tb
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS := sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv
SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' +', ',').lstrip('+') for r in json.load(open('design.json'))['bench']['plusargs']))")
SIM_PERIOD_NS := 0.909

.PHONY: sim-model sim-cases sim-bench

# the model self-test must pass, and must fail on the wrapped decoding kept as a bad case
sim-model:
	$(SIM_EXE) sim --threads 1 model/frc_ref_pkg.sv tests/model/frc_ref_test.sv --top frc_ref_test --seed 1
	! $(SIM_EXE) sim --threads 1 model/frc_ref_pkg.sv tests/model/frc_ref_test.sv --top frc_ref_test --seed 1 \
		+rounds=10 +decoded=tests/cases/l2_decoded_wrapped.hex

# the model regenerates the case files; review the diff before committing it
sim-cases:
	$(SIM_EXE) sim --threads 1 model/frc_ref_pkg.sv tests/model/frc_ref_test.sv --top frc_ref_test --seed 1 +write_cases

# every bench run in four states, one log each
sim-bench:
	mkdir -p $(SIM_DIR)/runs
	@status=0; for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/runs/$$run.log; \
		$(SIM_EXE) sim --threads 1 -nospecify --timescale 1ns/1ps --top frc_tb --seed 1 \
			$(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) model/frc_ref_pkg.sv tb/frc_tb.sv \
			$$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || status=1; \
		tail -1 $$log | grep -qx 'BENCH PASS' || status=1; \
		echo "$$run: $$(grep -E '^BENCH|^FIGURE' $$log | tr '\n' ' ')"; \
	done; exit $$status

# the SRAM wrappers and models on their own; the regfile model must reject a row read and written at one edge
RAM_UNIT = $(shell cat tests/unit/frc_ram.f)
RAM_SIM = $(SIM_EXE) sim --threads 1 -nospecify --top frc_ram_tb --seed 1 $(SIM_CELLS)
.PHONY: sim-ram sim-ram-fails sim-ram-gate-fails
sim-ram:
	mkdir -p $(SIM_DIR)
	$(RAM_SIM) $(RAM_UNIT) > $(SIM_DIR)/ram.log 2>&1 || { tail -5 $(SIM_DIR)/ram.log; false; }
	tail -1 $(SIM_DIR)/ram.log | grep -qx 'BENCH PASS'

sim-ram-fails:
	mkdir -p $(SIM_DIR)
	! $(RAM_SIM) $(RAM_UNIT) +collide=tests/cases/ram_same_row.hex > $(SIM_DIR)/ram_bad.log 2>&1
	grep -q 'read and written in one cycle' $(SIM_DIR)/ram_bad.log

# each clock-pin check on a wrapper or gate that breaks it: file replaced, its stand-in, required message
RAM_GATE_CASES = \
	gate_open:rtl/frc_ram_2p64x64.sv:tests/cases/frc_ram_2p64x64_gate_open.sv:clock.pulses.differ.from.accesses \
	read_enable_high:rtl/frc_ram_2p64x64.sv:tests/cases/frc_ram_2p64x64_read_enable_high.sv:read.data.changed.without.a.read \
	scan_closed:rtl/frc_ram_sp64x256.sv:tests/cases/frc_ram_sp64x256_scan_closed.sv:gate.closed.in.shift \
	no_reset:rtl/frc_clock_gate.sv:tests/cases/frc_clock_gate_no_reset.sv:gate.closed.in.reset \
	reset_inverted:rtl/frc_clock_gate.sv:tests/cases/frc_clock_gate_reset_inverted.sv:clock.pulses.differ.from.accesses
sim-ram-gate-fails:
	mkdir -p $(SIM_DIR)
	@status=0; for case in $(RAM_GATE_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; good=$${rest%%:*}; rest=$${rest#*:}; bad=$${rest%%:*}; message=$${rest#*:}; \
		log=$(SIM_DIR)/ram_gate_$$name.log; \
		$(RAM_SIM) $$(echo $(RAM_UNIT) | sed "s|$$good|$$bad|") > $$log 2>&1; \
		if [ $$? -ne 0 ] && tail -1 $$log | grep -q '^BENCH FAIL' && grep -q "$$message" $$log; then \
			echo "$$name: failed as it should: $$(grep -m1 "$$message" $$log)"; \
		else echo "$$name: not seen to fail with '$$message', see $$log"; status=1; fi; \
	done; exit $$status

# the encoder and packer against the model at every allowed lane count, one log a run
ENCODER_UNIT = $(shell cat tests/unit/frc_encoder.f)
ENCODER_UNIT_LANES ?= 3 5 9
ENCODER_UNIT_TESTS ?= throughput latency random reset starve
.PHONY: unit-encoder
unit-encoder:
	mkdir -p $(SIM_DIR)/encoder
	@status=0; for lanes in $(ENCODER_UNIT_LANES); do for test in $(ENCODER_UNIT_TESTS); do \
		$(SIM_EXE) sim --threads 1 --top frc_encoder_tb --seed 1 -G LANES=$$lanes $(ENCODER_UNIT) +test=$$test \
			> $(SIM_DIR)/encoder/$${lanes}_$$test.log 2>&1 & \
	done; done; wait; \
	for lanes in $(ENCODER_UNIT_LANES); do for test in $(ENCODER_UNIT_TESTS); do \
		log=$(SIM_DIR)/encoder/$${lanes}_$$test.log; \
		tail -1 $$log | grep -qx 'BENCH PASS' || status=1; \
		echo "lanes $$lanes $$test: $$(grep -E '^BENCH|^lanes' $$log | cut -d, -f4,6 | tr '\n' ' ')"; \
	done; done; exit $$status

# the APB slave and the register block against their model; the answer must hold through a core reset,
# which a register block whose answer loads at every open edge of its gate breaks
APB_UNIT = $(shell cat tests/unit/frc_apb_regs.f)
APB_UNIT_STEP_PS ?= 20000
.PHONY: unit-apb unit-apb-fails
unit-apb:
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim --threads 1 --top frc_apb_regs_tb --seed 1 $(SIM_CELLS) $(APB_UNIT) +step_ps=$(APB_UNIT_STEP_PS) \
		> $(SIM_DIR)/apb.log 2>&1 || { tail -5 $(SIM_DIR)/apb.log; false; }
	tail -1 $(SIM_DIR)/apb.log | grep -qx 'BENCH PASS'

unit-apb-fails:
	mkdir -p $(SIM_DIR)
	! $(SIM_EXE) sim --threads 1 --top frc_apb_regs_tb --seed 1 $(SIM_CELLS) \
		$(filter-out rtl/frc_regs.sv,$(APB_UNIT)) tests/cases/frc_regs_answer_always.sv +step_ps=$(APB_UNIT_STEP_PS) \
		> $(SIM_DIR)/apb_bad.log 2>&1
	grep -q 'the APB answer changed' $(SIM_DIR)/apb_bad.log

# the eviction unit with the intake, gather, block store, read-merge and decoder, at each lane count
# whose full blocks in flight differ; full blocks must reach the encoder at one a cycle at LANES 9, which
# an eviction unit that dispatches a read every second cycle breaks
EVICT_UNIT = $(shell cat tests/unit/frc_evict.f)
EVICT_UNIT_LANES ?= 9 5
EVICT_SIM = $(SIM_EXE) sim --threads 1 --top frc_evict_tb --seed 1 $(SIM_CELLS)
.PHONY: unit-evict unit-evict-fails
unit-evict:
	mkdir -p $(SIM_DIR)
	@status=0; for lanes in $(EVICT_UNIT_LANES); do \
	  log=$(SIM_DIR)/evict_lanes$$lanes.log; \
	  $(EVICT_SIM) -G LANES=$$lanes $(EVICT_UNIT) > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep '^FIGURE' $$log | sed "s/^/LANES=$$lanes /"; \
	  if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "LANES=$$lanes: BENCH PASS"; \
	  else echo "LANES=$$lanes: $$(tail -1 $$log)"; grep -m5 '^ERROR' $$log; status=1; fi; \
	done; exit $$status

# the bench reports its failure in its last line, and the simulator exits 0 unless an assertion fails
unit-evict-fails:
	mkdir -p $(SIM_DIR)
	$(EVICT_SIM) -G LANES=9 $(filter-out rtl/frc_evict.sv,$(EVICT_UNIT)) tests/cases/frc_evict_dispatch_every_second.sv \
		> $(SIM_DIR)/evict_bad.log 2>&1 || true
	@grep '^FIGURE' $(SIM_DIR)/evict_bad.log
	tail -1 $(SIM_DIR)/evict_bad.log | grep -q '^BENCH FAIL'
	grep 'stored full blocks slower than one every 1.0 cycles' $(SIM_DIR)/evict_bad.log
# the read-merge unit alone; a return captured at the edge that issues its tag's request has no read
# pending and must be counted as stale, which a unit that judges it against the new pending flag breaks
READMERGE_UNIT = $(shell cat tests/unit/frc_readmerge.f)
.PHONY: unit-readmerge unit-readmerge-fails
unit-readmerge:
	mkdir -p $(SIM_DIR)
	$(SIM_EXE) sim --threads 1 --top frc_readmerge_tb --seed 1 $(SIM_CELLS) $(READMERGE_UNIT) \
		> $(SIM_DIR)/readmerge.log 2>&1 || { tail -5 $(SIM_DIR)/readmerge.log; false; }
	tail -1 $(SIM_DIR)/readmerge.log | grep -qx 'BENCH PASS'

unit-readmerge-fails:
	mkdir -p $(SIM_DIR)
	! $(SIM_EXE) sim --threads 1 --top frc_readmerge_tb --seed 1 $(SIM_CELLS) \
		$(filter-out rtl/frc_readmerge.sv,$(READMERGE_UNIT)) tests/cases/frc_readmerge_pending_at_issue.sv \
		> $(SIM_DIR)/readmerge_bad.log 2>&1
	tail -1 $(SIM_DIR)/readmerge_bad.log | grep -q '^BENCH FAIL'
	grep -q 'test a: row 8 merged with the return captured at edge m+2' $(SIM_DIR)/readmerge_bad.log
