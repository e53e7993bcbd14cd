kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ls_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "l2*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_encoder_cycles_per_block"
max = 2.0

[[goal]]
figure = "bench_complete_to_l2_cycles"
max = 20

# Outline: 53% utilization at the first floorplan, fixed at RTL freeze. Release 1.0 froze a die of
# 256.608 x 162.0 um (41,570.5 um2); no later release of this block may be larger.
[[goal]]
figure = "die_area_um2"
max = 41571
