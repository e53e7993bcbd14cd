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

# Faults of this design, each planted in a copy of the project and its build (tests/faults/).
# The stitch and Vt faults damage built files, so their copies need those files whatever their size.

[[fault]]
name = "encoder_tie_break"
patch = "tests/faults/encoder_tie_break.patch"
fails = "bench:run/test=encoder"

[[fault]]
name = "decoder_clamp"
patch = "tests/faults/decoder_clamp.patch"
fails = "bench:run/test=cases"

[[fault]]
name = "clock_gate_reset"
patch = "tests/faults/clock_gate_reset.patch"
command = "make check-xprop"
says = "189 short of pulses"

[[fault]]
name = "gather_gate_reset"
patch = "tests/faults/gather_gate_reset.patch"
command = "make check-xprop"
says = "unknown data, 4 errors"

[[fault]]
name = "scan_stitch_first_flop"
patch = "tests/faults/scan_stitch_first_flop.patch"
build = "make fault-restitch"
command = "make check-scan"
says = "CHECK scan_shift FAIL 16 chains"
needs = ["build/flow/results/asap7/frc/base/3_2_place_iop.odb", "build/flow/results/asap7/frc/base/3_place.v"]

[[fault]]
name = "vt_slvt"
build = "make fault-slvt VT_LAYOUT=build/flow/results/asap7/frc/base/6_final.odb"
command = "make check-vt-mix VT_LAYOUT=build/flow/results/asap7/frc/base/6_final.odb"
says = "SLVT above 35%"
needs = ["build/flow/results/asap7/frc/base/6_final.odb"]
