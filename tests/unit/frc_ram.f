rtl/frc_clock_gate.sv
rtl/frc_ram_2p64x64.sv
rtl/frc_ram_sp64x256.sv
sim/fakeregfile_64x64.sv
sim/fakeram7_64x256.sv
tests/unit/frc_ram_tb.sv
