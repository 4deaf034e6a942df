# The bump feed points of [power.sources] are generated from the power grid
# by make feed-points.
include = ["signoff/faial_det.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# Tool time-outs
# The flat block has about 117,000 instances and 17 SRAMs, so every tool
# gets three times its default time.
patience = 3

# Flow folder
# A trial flow in another folder is judged with -D flow_dir=build/NAME.
[vars]
flow_dir = "build/faial_det"

# Shift run on the RTL
# Without chains every flop takes its functional input on scan_clk while
# shifting, which the run checks at the ports. A stitched netlist shifts its
# chains instead, so the run stays out of design.json, whose runs gatesim
# repeats on the netlists.
[[extra_bench]]
top = "faial_det_tb"
files = ["tb/faial_det_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=shift"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added on the database after synthesis"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_det_n", "rst_smp_n", "rst_apb_n"]
to = ["u_rst_det_sync.stage1", "u_rst_det_sync.stage2", "u_rst_smp_sync.stage1", "u_rst_smp_sync.stage2", "u_rst_apb_sync.stage1", "u_rst_apb_sync.stage2"]
stages = 2
modes = ["func"]
reason = "Each reset port clears its domain's two-stage synchronizer asynchronously and is released on the second edge of the domain clock."

# Resets in test mode
[[crossing]]
scheme = "other"
from = ["rst_det_n", "rst_smp_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives each domain's reset straight from its port. It is set before scan_en falls and held through the capture pulses."

# Scan outputs
# Name the chain ends by their QN nets, which synthesis mostly leaves unnamed
# (_N_), or by the unit that holds them, because the ends move with every
# stitch. Every name must match a chain end, so the list follows the build:
# in run r21 chain 70 ended on a top-level det_ register, in run r23 none
# does. No port name starts with "_", "gen_det" or "u_", so the entry makes
# no input asynchronous.
[[crossing]]
scheme = "other"
from = ["_*", "gen_det*", "u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out is read only by the tester. It strobes the chain ends after the capture pulses, once they are stable, and nothing samples them in function."

# Sample FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_wr_gray_sync.d"]
to = ["u_sample_fifo.u_wr_gray_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The write pointer crosses to clk_det in Gray code, so at most one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.rd_gray"]
to = ["u_sample_fifo.u_rd_gray_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The read pointer crosses to clk_smp in Gray code, so at most one bit changes at a time."

# Sample FIFO reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.clear_request"]
to = ["u_sample_fifo.u_clear_request_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The clear request is a level that stays up until its acknowledgement returns."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.clear_request_seen"]
to = ["u_sample_fifo.u_clear_done_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The write side returns the clear request it has seen as a level, which closes the handshake."

# Ingress reset into clk_det
[[crossing]]
scheme = "synchroniser"
from = ["ingress_rst"]
to = ["u_sample_fifo.u_wr_rst_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The combined ingress reset is registered in clk_smp and crosses as a level, which the read side holds until the write side leaves reset."

# clk_det reset into the other domains
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_det_sync.stage2"]
to = ["u_det_rst_sync.stage1", "u_apb_regs.completer.det_rst_sync.stage1"]
stages = 2
modes = ["func"]
reason = "The synchronized clk_det reset is a level held for at least two clk_smp cycles, because rst_det_n must be held that long with clk_smp running. It resets ingress with the FIFO in clk_smp, and refuses APB transfers in pclk."

# Sample FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory"]
modes = ["func", "capture"]
reason = "A word is written before the write pointer that covers it, and is read only once that pointer has passed its synchronizer, so it is stable while clk_det reads it."

# APB request and acknowledgement
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.completer.request"]
to = ["u_apb_regs.register_file.request_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The request is a level that falls only after its acknowledgement has been seen."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.acknowledge"]
to = ["u_apb_regs.completer.ack_sync.stage1"]
stages = 2
modes = ["func", "capture"]
reason = "The acknowledgement is a level that falls only after the request has fallen."

# APB held fields
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.completer.request_index", "u_apb_regs.completer.request_write", "u_apb_regs.completer.request_wdata"]
to = ["u_apb_regs.register_file.access_index", "u_apb_regs.register_file.access_write", "u_apb_regs.register_file.access_wdata"]
modes = ["func", "capture"]
reason = "The fields are loaded with the request and held until its acknowledgement. clk_det takes them only once the synchronized request is seen."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.completer.response_data", "u_apb_regs.completer.response_error"]
to = ["u_apb_regs.completer.prdata_q", "u_apb_regs.completer.error_q"]
modes = ["func", "capture"]
reason = "The response is written with the acknowledgement and held until the next request. The completer takes it only once the synchronized acknowledgement is seen."

# OCC capture counters while shifting
[[crossing]]
scheme = "static"
from = ["u_occ_det.capture_count", "u_occ_smp.capture_count"]
to = ["u_occ_det.gen_gate[*].u_gate.enable", "u_occ_smp.gen_gate[*].u_gate.enable"]
modes = ["shift"]
reason = "While scan_en is 1 its synchronizer holds each capture counter at 0, so the capture window that the scan_clk enable flops load stays shut. The counter moves only after scan_en falls, when scan_clk no longer reaches the root."

# Power and IR drop
# Average over the steady part of the workload, from the fifth sector start on,
# so that the drop is taken at full load.
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
