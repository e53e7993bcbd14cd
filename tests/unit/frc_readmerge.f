sim/fakeram7_64x256.sv
rtl/frc_clock_gate.sv
rtl/frc_ram_sp64x256.sv
rtl/frc_readmerge.sv
tests/unit/frc_readmerge_tb.sv
