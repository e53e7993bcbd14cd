rtl/frc_reset_sync.sv
rtl/frc_sync.sv
rtl/frc_clock_gate.sv
rtl/frc_apb.sv
rtl/frc_regs.sv
tests/unit/frc_apb_regs_tb.sv
