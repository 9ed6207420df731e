# Sign-off configuration of the top level with eight hardened slices
include = "signoff/vbc_top.limits.toml"
design = "design.json"
patience = 8

# build folders; -D judges another copy of the views or the layout
[vars]
slice_views = "build/vbc_slice"
level_build = "build/vbc_top"

[files]
synth = "$level_build/1_synth.v"
odb = "$level_build/final.odb"
gds = "$level_build/final.gds"

# in scan shift the functional ports keep their functional budgets
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "warp_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# hresetn is released on an hclk edge by the AHB system, so it is timed as an AHB input
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports meet the tester's registers: 300 ps in, 350 ps out
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# trst_n is timed by recovery and removal against tck, 10 ns after its edge
[[timing.port]]
name = "trst_n"
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# core_rst_n is asynchronous and bounded by set_max_delay into its synchronizer
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/vbc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbc_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vbc_top_bist.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.sv"

[[macro]]
name = "fakeram7_256x34"
model = "tb/models/fakeram7_256x34.sv"

[[macro]]
name = "vbc_slice"
lef = "$slice_views/vbc_slice.lef"
gds = "build/vbc_slice/final.gds"
lib = { slow = "$slice_views/vbc_slice_slow.lib", typical = "$slice_views/vbc_slice_typical.lib", fast = "$slice_views/vbc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# AHB-Lite fields that the register map does not decode: word addresses
# use haddr[11:2], every access is taken as a single word, and protection
# is not checked; htrans[1] alone tells an access from IDLE and BUSY
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register map decodes haddr[11:2] of single-word accesses; bursts, sizes and protection need no decode"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "core_request", "top_rst_n", "u_ahb_regs.gen_status_sync[*].u_sync.d", "u_test_ctrl.select_ack", "u_test_ctrl.select_request", "u_test_ctrl.start_ack", "u_test_ctrl.start_request"]
reason = "request, acknowledge, reset state and status bits, each through a two-flop vbc_sync"

[[crossing]]
scheme = "qualified"
from = ["core_addr", "core_wdata", "core_write"]
reason = "AHB-Lite request words, held by the hclk side from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_acknowledge_error"]
reason = "read data and error flag, held by the core side with its acknowledge and used only once the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_test_ctrl.select_word"]
reason = "BIST selection written over the TAP, held from before its request rises until the acknowledge returns"

[[crossing]]
scheme = "other"
from = ["u_test_ctrl.tap_result"]
reason = "BIST result word, which changes only when a run starts, records a failure or ends; the TAP user polls the done bit and captures the record again after it is set, as the interface describes"

# The test-mode bypass in front of the forwarding flops is built from OA21
# and NAND2 gates, which the reset scheme's structural search does not hold
# by case analysis, so the entry is taken on its reason.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
reason = "core reset, released through the two-flop reset synchronizer and forwarded to the slices and the spine through one flop each; only in test mode (test_mode static high) does the pin reach the forwarding flops directly"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode from the TAP, set before scan and held for a whole test; it selects the scan-controlled reset"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_slice[*].u_slice.scan_in"]
modes = ["func", "bist"]
reason = "scan data from the ports to the slices' chains, which carries chain data only in shift mode. Outside shift, scan_en is held low and the slices' first scan flops take their functional inputs"

# Power at the full-rate workload. The SRAMs sit inside the slices, whose
# runs count each macro at the specification's 1.2 mW, and each slice counts
# here with its own run's power.
[power]
# Supply bumps on the 50 um grid of each rail, as feed points on the M9
# straps under each 16 um pad. The lines below are generated by
# flow/top_bumps.tcl from the top's power grid; run it again after a change
# of the grid or the die.
# VDD: 78 bumps, 234 feed points
# VSS: 78 bumps, 234 feed points
sources.VDD = [
    ["M9", 18.980, 22.407],
    ["M9", 18.980, 27.740],
    ["M9", 18.980, 33.073],
    ["M9", 68.980, 22.407],
    ["M9", 68.980, 27.740],
    ["M9", 68.980, 33.073],
    ["M9", 118.980, 22.407],
    ["M9", 118.980, 27.740],
    ["M9", 118.980, 33.073],
    ["M9", 168.980, 22.407],
    ["M9", 168.980, 27.740],
    ["M9", 168.980, 33.073],
    ["M9", 218.980, 22.407],
    ["M9", 218.980, 27.740],
    ["M9", 218.980, 33.073],
    ["M9", 268.980, 22.407],
    ["M9", 268.980, 27.740],
    ["M9", 268.980, 33.073],
    ["M9", 318.980, 22.407],
    ["M9", 318.980, 27.740],
    ["M9", 318.980, 33.073],
    ["M9", 368.980, 22.407],
    ["M9", 368.980, 27.740],
    ["M9", 368.980, 33.073],
    ["M9", 418.980, 22.407],
    ["M9", 418.980, 27.740],
    ["M9", 418.980, 33.073],
    ["M9", 468.980, 22.407],
    ["M9", 468.980, 27.740],
    ["M9", 468.980, 33.073],
    ["M9", 518.980, 22.407],
    ["M9", 518.980, 27.740],
    ["M9", 518.980, 33.073],
    ["M9", 568.980, 22.407],
    ["M9", 568.980, 27.740],
    ["M9", 568.980, 33.073],
    ["M9", 618.980, 22.407],
    ["M9", 618.980, 27.740],
    ["M9", 618.980, 33.073],
    ["M9", 18.980, 72.407],
    ["M9", 18.980, 77.740],
    ["M9", 18.980, 83.073],
    ["M9", 68.980, 72.407],
    ["M9", 68.980, 77.740],
    ["M9", 68.980, 83.073],
    ["M9", 118.980, 72.407],
    ["M9", 118.980, 77.740],
    ["M9", 118.980, 83.073],
    ["M9", 168.980, 72.407],
    ["M9", 168.980, 77.740],
    ["M9", 168.980, 83.073],
    ["M9", 218.980, 72.407],
    ["M9", 218.980, 77.740],
    ["M9", 218.980, 83.073],
    ["M9", 268.980, 72.407],
    ["M9", 268.980, 77.740],
    ["M9", 268.980, 83.073],
    ["M9", 318.980, 72.407],
    ["M9", 318.980, 77.740],
    ["M9", 318.980, 83.073],
    ["M9", 368.980, 72.407],
    ["M9", 368.980, 77.740],
    ["M9", 368.980, 83.073],
    ["M9", 418.980, 72.407],
    ["M9", 418.980, 77.740],
    ["M9", 418.980, 83.073],
    ["M9", 468.980, 72.407],
    ["M9", 468.980, 77.740],
    ["M9", 468.980, 83.073],
    ["M9", 518.980, 72.407],
    ["M9", 518.980, 77.740],
    ["M9", 518.980, 83.073],
    ["M9", 568.980, 72.407],
    ["M9", 568.980, 77.740],
    ["M9", 568.980, 83.073],
    ["M9", 618.980, 72.407],
    ["M9", 618.980, 77.740],
    ["M9", 618.980, 83.073],
    ["M9", 18.980, 122.407],
    ["M9", 18.980, 127.740],
    ["M9", 18.980, 133.073],
    ["M9", 68.980, 122.407],
    ["M9", 68.980, 127.740],
    ["M9", 68.980, 133.073],
    ["M9", 118.980, 122.407],
    ["M9", 118.980, 127.740],
    ["M9", 118.980, 133.073],
    ["M9", 168.980, 122.407],
    ["M9", 168.980, 127.740],
    ["M9", 168.980, 133.073],
    ["M9", 218.980, 122.407],
    ["M9", 218.980, 127.740],
    ["M9", 218.980, 133.073],
    ["M9", 268.980, 122.407],
    ["M9", 268.980, 127.740],
    ["M9", 268.980, 133.073],
    ["M9", 318.980, 122.407],
    ["M9", 318.980, 127.740],
    ["M9", 318.980, 133.073],
    ["M9", 368.980, 122.407],
    ["M9", 368.980, 127.740],
    ["M9", 368.980, 133.073],
    ["M9", 418.980, 122.407],
    ["M9", 418.980, 127.740],
    ["M9", 418.980, 133.073],
    ["M9", 468.980, 122.407],
    ["M9", 468.980, 127.740],
    ["M9", 468.980, 133.073],
    ["M9", 518.980, 122.407],
    ["M9", 518.980, 127.740],
    ["M9", 518.980, 133.073],
    ["M9", 568.980, 122.407],
    ["M9", 568.980, 127.740],
    ["M9", 568.980, 133.073],
    ["M9", 618.980, 122.407],
    ["M9", 618.980, 127.740],
    ["M9", 618.980, 133.073],
    ["M9", 18.980, 172.407],
    ["M9", 18.980, 177.740],
    ["M9", 18.980, 183.073],
    ["M9", 68.980, 172.407],
    ["M9", 68.980, 177.740],
    ["M9", 68.980, 183.073],
    ["M9", 118.980, 172.407],
    ["M9", 118.980, 177.740],
    ["M9", 118.980, 183.073],
    ["M9", 168.980, 172.407],
    ["M9", 168.980, 177.740],
    ["M9", 168.980, 183.073],
    ["M9", 218.980, 172.407],
    ["M9", 218.980, 177.740],
    ["M9", 218.980, 183.073],
    ["M9", 268.980, 172.407],
    ["M9", 268.980, 177.740],
    ["M9", 268.980, 183.073],
    ["M9", 318.980, 172.407],
    ["M9", 318.980, 177.740],
    ["M9", 318.980, 183.073],
    ["M9", 368.980, 172.407],
    ["M9", 368.980, 177.740],
    ["M9", 368.980, 183.073],
    ["M9", 418.980, 172.407],
    ["M9", 418.980, 177.740],
    ["M9", 418.980, 183.073],
    ["M9", 468.980, 172.407],
    ["M9", 468.980, 177.740],
    ["M9", 468.980, 183.073],
    ["M9", 518.980, 172.407],
    ["M9", 518.980, 177.740],
    ["M9", 518.980, 183.073],
    ["M9", 568.980, 172.407],
    ["M9", 568.980, 177.740],
    ["M9", 568.980, 183.073],
    ["M9", 618.980, 172.407],
    ["M9", 618.980, 177.740],
    ["M9", 618.980, 183.073],
    ["M9", 18.980, 222.407],
    ["M9", 18.980, 227.740],
    ["M9", 18.980, 233.073],
    ["M9", 68.980, 222.407],
    ["M9", 68.980, 227.740],
    ["M9", 68.980, 233.073],
    ["M9", 118.980, 222.407],
    ["M9", 118.980, 227.740],
    ["M9", 118.980, 233.073],
    ["M9", 168.980, 222.407],
    ["M9", 168.980, 227.740],
    ["M9", 168.980, 233.073],
    ["M9", 218.980, 222.407],
    ["M9", 218.980, 227.740],
    ["M9", 218.980, 233.073],
    ["M9", 268.980, 222.407],
    ["M9", 268.980, 227.740],
    ["M9", 268.980, 233.073],
    ["M9", 318.980, 222.407],
    ["M9", 318.980, 227.740],
    ["M9", 318.980, 233.073],
    ["M9", 368.980, 222.407],
    ["M9", 368.980, 227.740],
    ["M9", 368.980, 233.073],
    ["M9", 418.980, 222.407],
    ["M9", 418.980, 227.740],
    ["M9", 418.980, 233.073],
    ["M9", 468.980, 222.407],
    ["M9", 468.980, 227.740],
    ["M9", 468.980, 233.073],
    ["M9", 518.980, 222.407],
    ["M9", 518.980, 227.740],
    ["M9", 518.980, 233.073],
    ["M9", 568.980, 222.407],
    ["M9", 568.980, 227.740],
    ["M9", 568.980, 233.073],
    ["M9", 618.980, 222.407],
    ["M9", 618.980, 227.740],
    ["M9", 618.980, 233.073],
    ["M9", 18.980, 272.407],
    ["M9", 18.980, 277.740],
    ["M9", 18.980, 283.073],
    ["M9", 68.980, 272.407],
    ["M9", 68.980, 277.740],
    ["M9", 68.980, 283.073],
    ["M9", 118.980, 272.407],
    ["M9", 118.980, 277.740],
    ["M9", 118.980, 283.073],
    ["M9", 168.980, 272.407],
    ["M9", 168.980, 277.740],
    ["M9", 168.980, 283.073],
    ["M9", 218.980, 272.407],
    ["M9", 218.980, 277.740],
    ["M9", 218.980, 283.073],
    ["M9", 268.980, 272.407],
    ["M9", 268.980, 277.740],
    ["M9", 268.980, 283.073],
    ["M9", 318.980, 272.407],
    ["M9", 318.980, 277.740],
    ["M9", 318.980, 283.073],
    ["M9", 368.980, 272.407],
    ["M9", 368.980, 277.740],
    ["M9", 368.980, 283.073],
    ["M9", 418.980, 272.407],
    ["M9", 418.980, 277.740],
    ["M9", 418.980, 283.073],
    ["M9", 468.980, 272.407],
    ["M9", 468.980, 277.740],
    ["M9", 468.980, 283.073],
    ["M9", 518.980, 272.407],
    ["M9", 518.980, 277.740],
    ["M9", 518.980, 283.073],
    ["M9", 568.980, 272.407],
    ["M9", 568.980, 277.740],
    ["M9", 568.980, 283.073],
    ["M9", 618.980, 272.407],
    ["M9", 618.980, 277.740],
    ["M9", 618.980, 283.073],
]
sources.VSS = [
    ["M9", 41.580, 47.407],
    ["M9", 41.580, 52.740],
    ["M9", 41.580, 58.073],
    ["M9", 91.580, 47.407],
    ["M9", 91.580, 52.740],
    ["M9", 91.580, 58.073],
    ["M9", 141.580, 47.407],
    ["M9", 141.580, 52.740],
    ["M9", 141.580, 58.073],
    ["M9", 191.580, 47.407],
    ["M9", 191.580, 52.740],
    ["M9", 191.580, 58.073],
    ["M9", 241.580, 47.407],
    ["M9", 241.580, 52.740],
    ["M9", 241.580, 58.073],
    ["M9", 291.580, 47.407],
    ["M9", 291.580, 52.740],
    ["M9", 291.580, 58.073],
    ["M9", 341.580, 47.407],
    ["M9", 341.580, 52.740],
    ["M9", 341.580, 58.073],
    ["M9", 391.580, 47.407],
    ["M9", 391.580, 52.740],
    ["M9", 391.580, 58.073],
    ["M9", 441.580, 47.407],
    ["M9", 441.580, 52.740],
    ["M9", 441.580, 58.073],
    ["M9", 491.580, 47.407],
    ["M9", 491.580, 52.740],
    ["M9", 491.580, 58.073],
    ["M9", 541.580, 47.407],
    ["M9", 541.580, 52.740],
    ["M9", 541.580, 58.073],
    ["M9", 591.580, 47.407],
    ["M9", 591.580, 52.740],
    ["M9", 591.580, 58.073],
    ["M9", 641.580, 47.407],
    ["M9", 641.580, 52.740],
    ["M9", 641.580, 58.073],
    ["M9", 41.580, 97.407],
    ["M9", 41.580, 102.740],
    ["M9", 41.580, 108.073],
    ["M9", 91.580, 97.407],
    ["M9", 91.580, 102.740],
    ["M9", 91.580, 108.073],
    ["M9", 141.580, 97.407],
    ["M9", 141.580, 102.740],
    ["M9", 141.580, 108.073],
    ["M9", 191.580, 97.407],
    ["M9", 191.580, 102.740],
    ["M9", 191.580, 108.073],
    ["M9", 241.580, 97.407],
    ["M9", 241.580, 102.740],
    ["M9", 241.580, 108.073],
    ["M9", 291.580, 97.407],
    ["M9", 291.580, 102.740],
    ["M9", 291.580, 108.073],
    ["M9", 341.580, 97.407],
    ["M9", 341.580, 102.740],
    ["M9", 341.580, 108.073],
    ["M9", 391.580, 97.407],
    ["M9", 391.580, 102.740],
    ["M9", 391.580, 108.073],
    ["M9", 441.580, 97.407],
    ["M9", 441.580, 102.740],
    ["M9", 441.580, 108.073],
    ["M9", 491.580, 97.407],
    ["M9", 491.580, 102.740],
    ["M9", 491.580, 108.073],
    ["M9", 541.580, 97.407],
    ["M9", 541.580, 102.740],
    ["M9", 541.580, 108.073],
    ["M9", 591.580, 97.407],
    ["M9", 591.580, 102.740],
    ["M9", 591.580, 108.073],
    ["M9", 641.580, 97.407],
    ["M9", 641.580, 102.740],
    ["M9", 641.580, 108.073],
    ["M9", 41.580, 147.407],
    ["M9", 41.580, 152.740],
    ["M9", 41.580, 158.073],
    ["M9", 91.580, 147.407],
    ["M9", 91.580, 152.740],
    ["M9", 91.580, 158.073],
    ["M9", 141.580, 147.407],
    ["M9", 141.580, 152.740],
    ["M9", 141.580, 158.073],
    ["M9", 191.580, 147.407],
    ["M9", 191.580, 152.740],
    ["M9", 191.580, 158.073],
    ["M9", 241.580, 147.407],
    ["M9", 241.580, 152.740],
    ["M9", 241.580, 158.073],
    ["M9", 291.580, 147.407],
    ["M9", 291.580, 152.740],
    ["M9", 291.580, 158.073],
    ["M9", 341.580, 147.407],
    ["M9", 341.580, 152.740],
    ["M9", 341.580, 158.073],
    ["M9", 391.580, 147.407],
    ["M9", 391.580, 152.740],
    ["M9", 391.580, 158.073],
    ["M9", 441.580, 147.407],
    ["M9", 441.580, 152.740],
    ["M9", 441.580, 158.073],
    ["M9", 491.580, 147.407],
    ["M9", 491.580, 152.740],
    ["M9", 491.580, 158.073],
    ["M9", 541.580, 147.407],
    ["M9", 541.580, 152.740],
    ["M9", 541.580, 158.073],
    ["M9", 591.580, 147.407],
    ["M9", 591.580, 152.740],
    ["M9", 591.580, 158.073],
    ["M9", 641.580, 147.407],
    ["M9", 641.580, 152.740],
    ["M9", 641.580, 158.073],
    ["M9", 41.580, 197.407],
    ["M9", 41.580, 202.740],
    ["M9", 41.580, 208.073],
    ["M9", 91.580, 197.407],
    ["M9", 91.580, 202.740],
    ["M9", 91.580, 208.073],
    ["M9", 141.580, 197.407],
    ["M9", 141.580, 202.740],
    ["M9", 141.580, 208.073],
    ["M9", 191.580, 197.407],
    ["M9", 191.580, 202.740],
    ["M9", 191.580, 208.073],
    ["M9", 241.580, 197.407],
    ["M9", 241.580, 202.740],
    ["M9", 241.580, 208.073],
    ["M9", 291.580, 197.407],
    ["M9", 291.580, 202.740],
    ["M9", 291.580, 208.073],
    ["M9", 341.580, 197.407],
    ["M9", 341.580, 202.740],
    ["M9", 341.580, 208.073],
    ["M9", 391.580, 197.407],
    ["M9", 391.580, 202.740],
    ["M9", 391.580, 208.073],
    ["M9", 441.580, 197.407],
    ["M9", 441.580, 202.740],
    ["M9", 441.580, 208.073],
    ["M9", 491.580, 197.407],
    ["M9", 491.580, 202.740],
    ["M9", 491.580, 208.073],
    ["M9", 541.580, 197.407],
    ["M9", 541.580, 202.740],
    ["M9", 541.580, 208.073],
    ["M9", 591.580, 197.407],
    ["M9", 591.580, 202.740],
    ["M9", 591.580, 208.073],
    ["M9", 641.580, 197.407],
    ["M9", 641.580, 202.740],
    ["M9", 641.580, 208.073],
    ["M9", 41.580, 247.407],
    ["M9", 41.580, 252.740],
    ["M9", 41.580, 258.073],
    ["M9", 91.580, 247.407],
    ["M9", 91.580, 252.740],
    ["M9", 91.580, 258.073],
    ["M9", 141.580, 247.407],
    ["M9", 141.580, 252.740],
    ["M9", 141.580, 258.073],
    ["M9", 191.580, 247.407],
    ["M9", 191.580, 252.740],
    ["M9", 191.580, 258.073],
    ["M9", 241.580, 247.407],
    ["M9", 241.580, 252.740],
    ["M9", 241.580, 258.073],
    ["M9", 291.580, 247.407],
    ["M9", 291.580, 252.740],
    ["M9", 291.580, 258.073],
    ["M9", 341.580, 247.407],
    ["M9", 341.580, 252.740],
    ["M9", 341.580, 258.073],
    ["M9", 391.580, 247.407],
    ["M9", 391.580, 252.740],
    ["M9", 391.580, 258.073],
    ["M9", 441.580, 247.407],
    ["M9", 441.580, 252.740],
    ["M9", 441.580, 258.073],
    ["M9", 491.580, 247.407],
    ["M9", 491.580, 252.740],
    ["M9", 491.580, 258.073],
    ["M9", 541.580, 247.407],
    ["M9", 541.580, 252.740],
    ["M9", 541.580, 258.073],
    ["M9", 591.580, 247.407],
    ["M9", 591.580, 252.740],
    ["M9", 591.580, 258.073],
    ["M9", 641.580, 247.407],
    ["M9", 641.580, 252.740],
    ["M9", 641.580, 258.073],
    ["M9", 41.580, 297.407],
    ["M9", 41.580, 302.740],
    ["M9", 41.580, 308.073],
    ["M9", 91.580, 297.407],
    ["M9", 91.580, 302.740],
    ["M9", 91.580, 308.073],
    ["M9", 141.580, 297.407],
    ["M9", 141.580, 302.740],
    ["M9", 141.580, 308.073],
    ["M9", 191.580, 297.407],
    ["M9", 191.580, 302.740],
    ["M9", 191.580, 308.073],
    ["M9", 241.580, 297.407],
    ["M9", 241.580, 302.740],
    ["M9", 241.580, 308.073],
    ["M9", 291.580, 297.407],
    ["M9", 291.580, 302.740],
    ["M9", 291.580, 308.073],
    ["M9", 341.580, 297.407],
    ["M9", 341.580, 302.740],
    ["M9", 341.580, 308.073],
    ["M9", 391.580, 297.407],
    ["M9", 391.580, 302.740],
    ["M9", 391.580, 308.073],
    ["M9", 441.580, 297.407],
    ["M9", 441.580, 302.740],
    ["M9", 441.580, 308.073],
    ["M9", 491.580, 297.407],
    ["M9", 491.580, 302.740],
    ["M9", 491.580, 308.073],
    ["M9", 541.580, 297.407],
    ["M9", 541.580, 302.740],
    ["M9", 541.580, 308.073],
    ["M9", 591.580, 297.407],
    ["M9", 591.580, 302.740],
    ["M9", 591.580, 308.073],
    ["M9", 641.580, 297.407],
    ["M9", 641.580, 302.740],
    ["M9", 641.580, 308.073],
]

# Lockup latches (DLL, sized by repair) that the scan stitcher puts at each scan output and
# at each change of clock domain in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low so that the next element captures the previous cycle's bit"
