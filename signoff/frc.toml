include = ["signoff/frc.limits.toml", "signoff/frc.feeds.toml"]
design = "design.json"

[vars]
layout = "6_final"

[files]
synth = "build/synth/frc.v"
def = "build/flow/results/asap7/frc/base/$layout.def"
gds = "build/flow/results/asap7/frc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# committed hand-off views against those that make handoff has just built
[[rebuilt]]
committed = "views/frc.lef"
built = "build/views/frc.lef"

[[rebuilt]]
committed = "views/frc_ss.lib"
built = "build/views/frc_ss.lib"

[[rebuilt]]
committed = "views/frc_tt.lib"
built = "build/views/frc_tt.lib"

[[rebuilt]]
committed = "views/frc_ff.lib"
built = "build/views/frc_ff.lib"

[[rebuilt]]
committed = "views/frc_func.sdc"
built = "build/views/frc_func.sdc"

[[rebuilt]]
committed = "views/frc_shift.sdc"
built = "build/views/frc_shift.sdc"

[[rebuilt]]
committed = "views/frc_vt_mix.txt"
built = "build/views/frc_vt_mix.txt"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "only CONTROL.FLUSH (bit 0) takes write data; the counters are cleared by any write, whatever its data"

# The feed points on the M9 straps, under the parent grid's pads, are generated into frc.feeds.toml.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_regs.core_ack", "u_regs.core_ready"]
reason = "the APB request and acknowledge handshake, each bit through a two-flop frc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n is asynchronous and enters through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.stage"]
modes = ["func"]
reason = "presetn is asynchronous and enters through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_req_write", "u_apb.apb_req_wdata", "u_apb.apb_req_addr"]
reason = "held stable while apb_req is high and taken by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_err", "u_regs.core_rdata"]
reason = "held until the request falls and taken by the APB side only once the synchronized acknowledge is seen"
