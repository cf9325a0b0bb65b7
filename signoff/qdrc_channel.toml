# Channel partition sign-off
include = "signoff/qdrc_channel.limits.toml"
design = "designs/qdrc_channel.json"

[files]
synth = "build/qdrc_channel/synth/qdrc_channel.v"
def = "build/qdrc_channel/final.def"
gds = "build/qdrc_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdrc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdrc_channel_shift.sdc"]

# Partition pin budgets. The PHY pins carry the top's 375 ps plus 20 ps for the
# strip between the partition and the top's pins. The top-side pins face a
# register of the top across the gap, and the staging read data comes straight
# from an SRAM's output.
[[timing.port]]
name = "stg_*_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "phy*"
modes = ["func"]
input_ns = [0.0, 0.395]
output_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The bench instantiates the top, whose SRAMs run on this model
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["phy_pe_n"]
to = ["u_replay.u_pe_sync.meta"]
reason = "PE# comes from the device through the PHY with no clock of its own and enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_a_capture.write_gray", "u_b_capture.write_gray"]
reason = "each capture FIFO's write pointer is Gray coded on its rclk and enters ck_core through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_a_capture.g_entry[*].stored"]
to = ["u_a_capture.out_dinv", "u_a_capture.out_word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, so it is held while it crosses"

[[crossing]]
scheme = "qualified"
from = ["u_b_capture.g_entry[*].stored"]
to = ["u_b_capture.out_dinv", "u_b_capture.out_word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, so it is held while it crosses"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the partition's registered core reset enters each rclk domain through a two-flop reset synchronizer"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en and its resets are synchronous, so nothing inside it needs test mode; the pin keeps the scan interface of both levels alike"

# Scheduled offsets on port registers
[[timing.offset]]
name = ["u_scheduler.stg_*_rd_*"]
reason = "the staging read request registers duplicate the issue registers, which the skew schedule clocks about 40 ps late at SS for the payload multiplexer off the pick loop"
