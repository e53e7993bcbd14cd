# idle power at tt: the final netlist in the simulator at rest, then the power engine of sign-off

IDLE_NETLIST ?= build/views/frc.v
IDLE_SPEF ?= build/views/frc_tt.spef
IDLE_SDC ?= build/views/frc_func.sdc
IDLE_DIR ?= build/idle_power
IDLE_SETTLE_CLKS ?= 200
IDLE_WINDOW_CLKS ?= 1000
IDLE_SIM ?= $(shell command -v poppy)
IDLE_ENGINE ?= $(shell command -v openroad)
IDLE_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IDLE_CELLS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(IDLE_CELL_DIR)/asap7sc7p5t_$(group).v) \
	$(IDLE_CELL_DIR)/empty.v
IDLE_MACRO_MW = $(shell python3 -c "import tomllib; print(' '.join(f'{k} {v}' for k, v in tomllib.load(open('signoff/frc.limits.toml', 'rb'))['power']['macro_mw'].items()))")
IDLE_BAD_VCD ?= tests/cases/idle_activity_bad.vcd

# $(call idle_engine,VCD,OUT,LOG)
idle_engine = mkdir -p $(2) && IDLE_NETLIST=$(IDLE_NETLIST) IDLE_SPEF=$(IDLE_SPEF) IDLE_SDC=$(IDLE_SDC) IDLE_VCD=$(1) \
	IDLE_OUT=$(2) IDLE_MACRO_MW="$(IDLE_MACRO_MW)" \
	$(IDLE_ENGINE) -no_splash -no_init -threads 4 -exit checks/idle_power/idle_power.tcl > $(3) 2>&1

.PHONY: idle-power idle-power-fails

# The kit's models cover RVT alone. LVT and SLVT cells are simulated as their RVT twins,
# which share their function, and their names stay as they are for the power engine.
idle-power:
	@test -n "$(IDLE_SIM)" || { echo "IDLE_POWER FAIL no simulator"; false; }
	@test -n "$(IDLE_ENGINE)" || { echo "IDLE_POWER FAIL no openroad"; false; }
	@for file in $(IDLE_NETLIST) $(IDLE_SPEF) $(IDLE_SDC); do \
		test -r $$file || { echo "IDLE_POWER FAIL cannot read $$file"; exit 1; }; done
	mkdir -p $(IDLE_DIR)
	rm -f $(IDLE_DIR)/idle.vcd $(IDLE_DIR)/power.json
	sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(SL|L) /\1R /' $(IDLE_NETLIST) > $(IDLE_DIR)/frc_rvt.v
	$(IDLE_SIM) sim --threads 4 -nospecify -initreg random:1 --timescale 1ns/1ps --top frc_idle_tb --seed 1 \
		$(IDLE_CELLS) sim/fakeregfile_64x64.sv sim/fakeram7_64x256.sv $(IDLE_DIR)/frc_rvt.v \
		checks/idle_power/frc_idle_tb.sv +vcd=$(IDLE_DIR)/idle.vcd \
		+settle_clks=$(IDLE_SETTLE_CLKS) +window_clks=$(IDLE_WINDOW_CLKS) > $(IDLE_DIR)/sim.log 2>&1 \
		|| { tail -5 $(IDLE_DIR)/sim.log; echo "IDLE_POWER FAIL simulator exit"; false; }
	@grep '^IDLE' $(IDLE_DIR)/sim.log
	@grep -qx 'IDLE PASS' $(IDLE_DIR)/sim.log || { echo "IDLE_POWER FAIL idle testbench"; false; }
	@$(call idle_engine,$(IDLE_DIR)/idle.vcd,$(IDLE_DIR),$(IDLE_DIR)/power.log) \
		|| { grep '^IDLE_POWER FAIL' $(IDLE_DIR)/power.log || tail -5 $(IDLE_DIR)/power.log; echo "IDLE_POWER FAIL power engine exit"; false; }
	@grep -v '^IDLE_POWER total' $(IDLE_DIR)/power.log | grep -E '^(IDLE_POWER|group|sequential|combinational|clock|macro|pad|total|sram) '
	@grep -m1 '^IDLE_POWER total' $(IDLE_DIR)/power.log || { echo "IDLE_POWER FAIL no total"; false; }

# the power script must refuse activity of another design
idle-power-fails:
	@$(call idle_engine,$(IDLE_BAD_VCD),$(IDLE_DIR)/bad,$(IDLE_DIR)/bad.log); status=$$?; \
	line=$$(grep -m1 '^IDLE_POWER FAIL' $(IDLE_DIR)/bad.log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "failed as it should: $$line"; \
	else echo "IDLE_POWER was not seen to fail on $(IDLE_BAD_VCD) (exit $$status)"; false; fi
