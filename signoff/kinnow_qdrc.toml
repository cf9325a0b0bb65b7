# Top level sign-off
include = "signoff/kinnow_qdrc.limits.toml"
design = "designs/kinnow_qdrc.json"

# The constraint audit of the routed top ran for over 45 minutes in one
# session, against a time-out made for blocks, so every tool gets three times
# as long.
patience = 3

# aclk is ck_core divided by two outside, with its edges aligned at the pins,
# and the paths between the two are timed as synchronous.
related_clocks = [["aclk", "ck_core"]]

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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
         "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the registers are 32-bit words, so the byte offset is not decoded, and every access is granted whatever its protection type"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every register access succeeds, so both responses are always OKAY"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchronizer on ck_core"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset_sync.meta"]
reason = "the AXI4-Lite reset is asynchronous at the pin and enters a two-flop synchronizer on aclk"

[[crossing]]
scheme = "other"
from = ["phy*_pe_n"]
to = ["u_channel*.phy_pe_n"]
reason = "PE# runs from its pin to the partition's pin, and the partition's own sign-off checks the two-flop synchronizer that it enters there"
