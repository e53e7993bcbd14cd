${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/frc_ref_pkg.sv
rtl/frc_clock_gate.sv
rtl/frc_cost_lane.sv
rtl/frc_cap_error.sv
rtl/frc_encoder.sv
rtl/frc_packer.sv
tests/unit/frc_encoder_tb.sv
