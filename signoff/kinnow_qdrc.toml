# Top level sign-off
include = "signoff/kinnow_qdrc.limits.toml"
design = "designs/kinnow_qdrc.json"

# The partition's views. An early run before the partition is routed points
# these at the views written from its placed database.
[vars]
channel_lef = "build/qdrc_channel/views/qdrc_channel.lef"
channel_slow = "build/qdrc_channel/views/qdrc_channel_ss.lib"
channel_typical = "build/qdrc_channel/views/qdrc_channel_tt.lib"
channel_fast = "build/qdrc_channel/views/qdrc_channel_ff.lib"

[files]
synth = "build/kinnow_qdrc/synth/kinnow_qdrc.v"
def = "build/kinnow_qdrc/final.def"
gds = "build/kinnow_qdrc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kinnow_qdrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kinnow_qdrc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "qdrc_channel"
lef = "$channel_lef"
gds = "build/qdrc_channel/final.gds"
lib = { slow = "$channel_slow", typical = "$channel_typical", fast = "$channel_fast" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"
