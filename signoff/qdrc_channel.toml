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
