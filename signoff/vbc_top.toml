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
# VDD: 78 bumps, 468 feed points
# VSS: 78 bumps, 468 feed points
sources.VDD = [
    ["M9", 23.080, 22.407],
    ["M9", 23.080, 27.740],
    ["M9", 23.080, 33.073],
    ["M9", 15.080, 22.407],
    ["M9", 15.080, 27.740],
    ["M9", 15.080, 33.073],
    ["M9", 119.080, 22.407],
    ["M9", 119.080, 27.740],
    ["M9", 119.080, 33.073],
    ["M9", 111.080, 22.407],
    ["M9", 111.080, 27.740],
    ["M9", 111.080, 33.073],
    ["M9", 223.080, 22.407],
    ["M9", 223.080, 27.740],
    ["M9", 223.080, 33.073],
    ["M9", 215.080, 22.407],
    ["M9", 215.080, 27.740],
    ["M9", 215.080, 33.073],
    ["M9", 319.080, 22.407],
    ["M9", 319.080, 27.740],
    ["M9", 319.080, 33.073],
    ["M9", 311.080, 22.407],
    ["M9", 311.080, 27.740],
    ["M9", 311.080, 33.073],
    ["M9", 423.080, 22.407],
    ["M9", 423.080, 27.740],
    ["M9", 423.080, 33.073],
    ["M9", 415.080, 22.407],
    ["M9", 415.080, 27.740],
    ["M9", 415.080, 33.073],
    ["M9", 519.080, 22.407],
    ["M9", 519.080, 27.740],
    ["M9", 519.080, 33.073],
    ["M9", 511.080, 22.407],
    ["M9", 511.080, 27.740],
    ["M9", 511.080, 33.073],
    ["M9", 623.080, 22.407],
    ["M9", 623.080, 27.740],
    ["M9", 623.080, 33.073],
    ["M9", 615.080, 22.407],
    ["M9", 615.080, 27.740],
    ["M9", 615.080, 33.073],
    ["M9", 95.080, 47.407],
    ["M9", 95.080, 52.740],
    ["M9", 95.080, 58.073],
    ["M9", 87.080, 47.407],
    ["M9", 87.080, 52.740],
    ["M9", 87.080, 58.073],
    ["M9", 199.080, 47.407],
    ["M9", 199.080, 52.740],
    ["M9", 199.080, 58.073],
    ["M9", 191.080, 47.407],
    ["M9", 191.080, 52.740],
    ["M9", 191.080, 58.073],
    ["M9", 295.080, 47.407],
    ["M9", 295.080, 52.740],
    ["M9", 295.080, 58.073],
    ["M9", 287.080, 47.407],
    ["M9", 287.080, 52.740],
    ["M9", 287.080, 58.073],
    ["M9", 399.080, 47.407],
    ["M9", 399.080, 52.740],
    ["M9", 399.080, 58.073],
    ["M9", 391.080, 47.407],
    ["M9", 391.080, 52.740],
    ["M9", 391.080, 58.073],
    ["M9", 495.080, 47.407],
    ["M9", 495.080, 52.740],
    ["M9", 495.080, 58.073],
    ["M9", 487.080, 47.407],
    ["M9", 487.080, 52.740],
    ["M9", 487.080, 58.073],
    ["M9", 599.080, 47.407],
    ["M9", 599.080, 52.740],
    ["M9", 599.080, 58.073],
    ["M9", 591.080, 47.407],
    ["M9", 591.080, 52.740],
    ["M9", 591.080, 58.073],
    ["M9", 71.080, 72.407],
    ["M9", 71.080, 77.740],
    ["M9", 71.080, 83.073],
    ["M9", 63.080, 72.407],
    ["M9", 63.080, 77.740],
    ["M9", 63.080, 83.073],
    ["M9", 175.080, 72.407],
    ["M9", 175.080, 77.740],
    ["M9", 175.080, 83.073],
    ["M9", 167.080, 72.407],
    ["M9", 167.080, 77.740],
    ["M9", 167.080, 83.073],
    ["M9", 271.080, 72.407],
    ["M9", 271.080, 77.740],
    ["M9", 271.080, 83.073],
    ["M9", 263.080, 72.407],
    ["M9", 263.080, 77.740],
    ["M9", 263.080, 83.073],
    ["M9", 375.080, 72.407],
    ["M9", 375.080, 77.740],
    ["M9", 375.080, 83.073],
    ["M9", 367.080, 72.407],
    ["M9", 367.080, 77.740],
    ["M9", 367.080, 83.073],
    ["M9", 471.080, 72.407],
    ["M9", 471.080, 77.740],
    ["M9", 471.080, 83.073],
    ["M9", 463.080, 72.407],
    ["M9", 463.080, 77.740],
    ["M9", 463.080, 83.073],
    ["M9", 575.080, 72.407],
    ["M9", 575.080, 77.740],
    ["M9", 575.080, 83.073],
    ["M9", 567.080, 72.407],
    ["M9", 567.080, 77.740],
    ["M9", 567.080, 83.073],
    ["M9", 47.080, 97.407],
    ["M9", 47.080, 102.740],
    ["M9", 47.080, 108.073],
    ["M9", 39.080, 97.407],
    ["M9", 39.080, 102.740],
    ["M9", 39.080, 108.073],
    ["M9", 143.080, 97.407],
    ["M9", 143.080, 102.740],
    ["M9", 143.080, 108.073],
    ["M9", 135.080, 97.407],
    ["M9", 135.080, 102.740],
    ["M9", 135.080, 108.073],
    ["M9", 247.080, 97.407],
    ["M9", 247.080, 102.740],
    ["M9", 247.080, 108.073],
    ["M9", 239.080, 97.407],
    ["M9", 239.080, 102.740],
    ["M9", 239.080, 108.073],
    ["M9", 343.080, 97.407],
    ["M9", 343.080, 102.740],
    ["M9", 343.080, 108.073],
    ["M9", 335.080, 97.407],
    ["M9", 335.080, 102.740],
    ["M9", 335.080, 108.073],
    ["M9", 447.080, 97.407],
    ["M9", 447.080, 102.740],
    ["M9", 447.080, 108.073],
    ["M9", 439.080, 97.407],
    ["M9", 439.080, 102.740],
    ["M9", 439.080, 108.073],
    ["M9", 543.080, 97.407],
    ["M9", 543.080, 102.740],
    ["M9", 543.080, 108.073],
    ["M9", 535.080, 97.407],
    ["M9", 535.080, 102.740],
    ["M9", 535.080, 108.073],
    ["M9", 647.080, 97.407],
    ["M9", 647.080, 102.740],
    ["M9", 647.080, 108.073],
    ["M9", 639.080, 97.407],
    ["M9", 639.080, 102.740],
    ["M9", 639.080, 108.073],
    ["M9", 23.080, 122.407],
    ["M9", 23.080, 127.740],
    ["M9", 23.080, 133.073],
    ["M9", 15.080, 122.407],
    ["M9", 15.080, 127.740],
    ["M9", 15.080, 133.073],
    ["M9", 119.080, 122.407],
    ["M9", 119.080, 127.740],
    ["M9", 119.080, 133.073],
    ["M9", 111.080, 122.407],
    ["M9", 111.080, 127.740],
    ["M9", 111.080, 133.073],
    ["M9", 223.080, 122.407],
    ["M9", 223.080, 127.740],
    ["M9", 223.080, 133.073],
    ["M9", 215.080, 122.407],
    ["M9", 215.080, 127.740],
    ["M9", 215.080, 133.073],
    ["M9", 319.080, 122.407],
    ["M9", 319.080, 127.740],
    ["M9", 319.080, 133.073],
    ["M9", 311.080, 122.407],
    ["M9", 311.080, 127.740],
    ["M9", 311.080, 133.073],
    ["M9", 423.080, 122.407],
    ["M9", 423.080, 127.740],
    ["M9", 423.080, 133.073],
    ["M9", 415.080, 122.407],
    ["M9", 415.080, 127.740],
    ["M9", 415.080, 133.073],
    ["M9", 519.080, 122.407],
    ["M9", 519.080, 127.740],
    ["M9", 519.080, 133.073],
    ["M9", 511.080, 122.407],
    ["M9", 511.080, 127.740],
    ["M9", 511.080, 133.073],
    ["M9", 623.080, 122.407],
    ["M9", 623.080, 127.740],
    ["M9", 623.080, 133.073],
    ["M9", 615.080, 122.407],
    ["M9", 615.080, 127.740],
    ["M9", 615.080, 133.073],
    ["M9", 95.080, 147.407],
    ["M9", 95.080, 152.740],
    ["M9", 95.080, 158.073],
    ["M9", 87.080, 147.407],
    ["M9", 87.080, 152.740],
    ["M9", 87.080, 158.073],
    ["M9", 199.080, 147.407],
    ["M9", 199.080, 152.740],
    ["M9", 199.080, 158.073],
    ["M9", 191.080, 147.407],
    ["M9", 191.080, 152.740],
    ["M9", 191.080, 158.073],
    ["M9", 295.080, 147.407],
    ["M9", 295.080, 152.740],
    ["M9", 295.080, 158.073],
    ["M9", 287.080, 147.407],
    ["M9", 287.080, 152.740],
    ["M9", 287.080, 158.073],
    ["M9", 399.080, 147.407],
    ["M9", 399.080, 152.740],
    ["M9", 399.080, 158.073],
    ["M9", 391.080, 147.407],
    ["M9", 391.080, 152.740],
    ["M9", 391.080, 158.073],
    ["M9", 495.080, 147.407],
    ["M9", 495.080, 152.740],
    ["M9", 495.080, 158.073],
    ["M9", 487.080, 147.407],
    ["M9", 487.080, 152.740],
    ["M9", 487.080, 158.073],
    ["M9", 599.080, 147.407],
    ["M9", 599.080, 152.740],
    ["M9", 599.080, 158.073],
    ["M9", 591.080, 147.407],
    ["M9", 591.080, 152.740],
    ["M9", 591.080, 158.073],
    ["M9", 71.080, 172.407],
    ["M9", 71.080, 177.740],
    ["M9", 71.080, 183.073],
    ["M9", 63.080, 172.407],
    ["M9", 63.080, 177.740],
    ["M9", 63.080, 183.073],
    ["M9", 175.080, 172.407],
    ["M9", 175.080, 177.740],
    ["M9", 175.080, 183.073],
    ["M9", 167.080, 172.407],
    ["M9", 167.080, 177.740],
    ["M9", 167.080, 183.073],
    ["M9", 271.080, 172.407],
    ["M9", 271.080, 177.740],
    ["M9", 271.080, 183.073],
    ["M9", 263.080, 172.407],
    ["M9", 263.080, 177.740],
    ["M9", 263.080, 183.073],
    ["M9", 375.080, 172.407],
    ["M9", 375.080, 177.740],
    ["M9", 375.080, 183.073],
    ["M9", 367.080, 172.407],
    ["M9", 367.080, 177.740],
    ["M9", 367.080, 183.073],
    ["M9", 471.080, 172.407],
    ["M9", 471.080, 177.740],
    ["M9", 471.080, 183.073],
    ["M9", 463.080, 172.407],
    ["M9", 463.080, 177.740],
    ["M9", 463.080, 183.073],
    ["M9", 575.080, 172.407],
    ["M9", 575.080, 177.740],
    ["M9", 575.080, 183.073],
    ["M9", 567.080, 172.407],
    ["M9", 567.080, 177.740],
    ["M9", 567.080, 183.073],
    ["M9", 47.080, 197.407],
    ["M9", 47.080, 202.740],
    ["M9", 47.080, 208.073],
    ["M9", 39.080, 197.407],
    ["M9", 39.080, 202.740],
    ["M9", 39.080, 208.073],
    ["M9", 143.080, 197.407],
    ["M9", 143.080, 202.740],
    ["M9", 143.080, 208.073],
    ["M9", 135.080, 197.407],
    ["M9", 135.080, 202.740],
    ["M9", 135.080, 208.073],
    ["M9", 247.080, 197.407],
    ["M9", 247.080, 202.740],
    ["M9", 247.080, 208.073],
    ["M9", 239.080, 197.407],
    ["M9", 239.080, 202.740],
    ["M9", 239.080, 208.073],
    ["M9", 343.080, 197.407],
    ["M9", 343.080, 202.740],
    ["M9", 343.080, 208.073],
    ["M9", 335.080, 197.407],
    ["M9", 335.080, 202.740],
    ["M9", 335.080, 208.073],
    ["M9", 447.080, 197.407],
    ["M9", 447.080, 202.740],
    ["M9", 447.080, 208.073],
    ["M9", 439.080, 197.407],
    ["M9", 439.080, 202.740],
    ["M9", 439.080, 208.073],
    ["M9", 543.080, 197.407],
    ["M9", 543.080, 202.740],
    ["M9", 543.080, 208.073],
    ["M9", 535.080, 197.407],
    ["M9", 535.080, 202.740],
    ["M9", 535.080, 208.073],
    ["M9", 647.080, 197.407],
    ["M9", 647.080, 202.740],
    ["M9", 647.080, 208.073],
    ["M9", 639.080, 197.407],
    ["M9", 639.080, 202.740],
    ["M9", 639.080, 208.073],
    ["M9", 23.080, 222.407],
    ["M9", 23.080, 227.740],
    ["M9", 23.080, 233.073],
    ["M9", 15.080, 222.407],
    ["M9", 15.080, 227.740],
    ["M9", 15.080, 233.073],
    ["M9", 119.080, 222.407],
    ["M9", 119.080, 227.740],
    ["M9", 119.080, 233.073],
    ["M9", 111.080, 222.407],
    ["M9", 111.080, 227.740],
    ["M9", 111.080, 233.073],
    ["M9", 223.080, 222.407],
    ["M9", 223.080, 227.740],
    ["M9", 223.080, 233.073],
    ["M9", 215.080, 222.407],
    ["M9", 215.080, 227.740],
    ["M9", 215.080, 233.073],
    ["M9", 319.080, 222.407],
    ["M9", 319.080, 227.740],
    ["M9", 319.080, 233.073],
    ["M9", 311.080, 222.407],
    ["M9", 311.080, 227.740],
    ["M9", 311.080, 233.073],
    ["M9", 423.080, 222.407],
    ["M9", 423.080, 227.740],
    ["M9", 423.080, 233.073],
    ["M9", 415.080, 222.407],
    ["M9", 415.080, 227.740],
    ["M9", 415.080, 233.073],
    ["M9", 519.080, 222.407],
    ["M9", 519.080, 227.740],
    ["M9", 519.080, 233.073],
    ["M9", 511.080, 222.407],
    ["M9", 511.080, 227.740],
    ["M9", 511.080, 233.073],
    ["M9", 623.080, 222.407],
    ["M9", 623.080, 227.740],
    ["M9", 623.080, 233.073],
    ["M9", 615.080, 222.407],
    ["M9", 615.080, 227.740],
    ["M9", 615.080, 233.073],
    ["M9", 95.080, 247.407],
    ["M9", 95.080, 252.740],
    ["M9", 95.080, 258.073],
    ["M9", 87.080, 247.407],
    ["M9", 87.080, 252.740],
    ["M9", 87.080, 258.073],
    ["M9", 199.080, 247.407],
    ["M9", 199.080, 252.740],
    ["M9", 199.080, 258.073],
    ["M9", 191.080, 247.407],
    ["M9", 191.080, 252.740],
    ["M9", 191.080, 258.073],
    ["M9", 295.080, 247.407],
    ["M9", 295.080, 252.740],
    ["M9", 295.080, 258.073],
    ["M9", 287.080, 247.407],
    ["M9", 287.080, 252.740],
    ["M9", 287.080, 258.073],
    ["M9", 399.080, 247.407],
    ["M9", 399.080, 252.740],
    ["M9", 399.080, 258.073],
    ["M9", 391.080, 247.407],
    ["M9", 391.080, 252.740],
    ["M9", 391.080, 258.073],
    ["M9", 495.080, 247.407],
    ["M9", 495.080, 252.740],
    ["M9", 495.080, 258.073],
    ["M9", 487.080, 247.407],
    ["M9", 487.080, 252.740],
    ["M9", 487.080, 258.073],
    ["M9", 599.080, 247.407],
    ["M9", 599.080, 252.740],
    ["M9", 599.080, 258.073],
    ["M9", 591.080, 247.407],
    ["M9", 591.080, 252.740],
    ["M9", 591.080, 258.073],
    ["M9", 71.080, 272.407],
    ["M9", 71.080, 277.740],
    ["M9", 71.080, 283.073],
    ["M9", 63.080, 272.407],
    ["M9", 63.080, 277.740],
    ["M9", 63.080, 283.073],
    ["M9", 175.080, 272.407],
    ["M9", 175.080, 277.740],
    ["M9", 175.080, 283.073],
    ["M9", 167.080, 272.407],
    ["M9", 167.080, 277.740],
    ["M9", 167.080, 283.073],
    ["M9", 271.080, 272.407],
    ["M9", 271.080, 277.740],
    ["M9", 271.080, 283.073],
    ["M9", 263.080, 272.407],
    ["M9", 263.080, 277.740],
    ["M9", 263.080, 283.073],
    ["M9", 375.080, 272.407],
    ["M9", 375.080, 277.740],
    ["M9", 375.080, 283.073],
    ["M9", 367.080, 272.407],
    ["M9", 367.080, 277.740],
    ["M9", 367.080, 283.073],
    ["M9", 471.080, 272.407],
    ["M9", 471.080, 277.740],
    ["M9", 471.080, 283.073],
    ["M9", 463.080, 272.407],
    ["M9", 463.080, 277.740],
    ["M9", 463.080, 283.073],
    ["M9", 575.080, 272.407],
    ["M9", 575.080, 277.740],
    ["M9", 575.080, 283.073],
    ["M9", 567.080, 272.407],
    ["M9", 567.080, 277.740],
    ["M9", 567.080, 283.073],
    ["M9", 47.080, 297.407],
    ["M9", 47.080, 302.740],
    ["M9", 47.080, 308.073],
    ["M9", 39.080, 297.407],
    ["M9", 39.080, 302.740],
    ["M9", 39.080, 308.073],
    ["M9", 143.080, 297.407],
    ["M9", 143.080, 302.740],
    ["M9", 143.080, 308.073],
    ["M9", 135.080, 297.407],
    ["M9", 135.080, 302.740],
    ["M9", 135.080, 308.073],
    ["M9", 247.080, 297.407],
    ["M9", 247.080, 302.740],
    ["M9", 247.080, 308.073],
    ["M9", 239.080, 297.407],
    ["M9", 239.080, 302.740],
    ["M9", 239.080, 308.073],
    ["M9", 343.080, 297.407],
    ["M9", 343.080, 302.740],
    ["M9", 343.080, 308.073],
    ["M9", 335.080, 297.407],
    ["M9", 335.080, 302.740],
    ["M9", 335.080, 308.073],
    ["M9", 447.080, 297.407],
    ["M9", 447.080, 302.740],
    ["M9", 447.080, 308.073],
    ["M9", 439.080, 297.407],
    ["M9", 439.080, 302.740],
    ["M9", 439.080, 308.073],
    ["M9", 543.080, 297.407],
    ["M9", 543.080, 302.740],
    ["M9", 543.080, 308.073],
    ["M9", 535.080, 297.407],
    ["M9", 535.080, 302.740],
    ["M9", 535.080, 308.073],
    ["M9", 647.080, 297.407],
    ["M9", 647.080, 302.740],
    ["M9", 647.080, 308.073],
    ["M9", 639.080, 297.407],
    ["M9", 639.080, 302.740],
    ["M9", 639.080, 308.073],
]
sources.VSS = [
    ["M9", 68.080, 22.407],
    ["M9", 68.080, 27.740],
    ["M9", 68.080, 33.073],
    ["M9", 60.080, 22.407],
    ["M9", 60.080, 27.740],
    ["M9", 60.080, 33.073],
    ["M9", 172.080, 22.407],
    ["M9", 172.080, 27.740],
    ["M9", 172.080, 33.073],
    ["M9", 164.080, 22.407],
    ["M9", 164.080, 27.740],
    ["M9", 164.080, 33.073],
    ["M9", 268.080, 22.407],
    ["M9", 268.080, 27.740],
    ["M9", 268.080, 33.073],
    ["M9", 260.080, 22.407],
    ["M9", 260.080, 27.740],
    ["M9", 260.080, 33.073],
    ["M9", 372.080, 22.407],
    ["M9", 372.080, 27.740],
    ["M9", 372.080, 33.073],
    ["M9", 364.080, 22.407],
    ["M9", 364.080, 27.740],
    ["M9", 364.080, 33.073],
    ["M9", 468.080, 22.407],
    ["M9", 468.080, 27.740],
    ["M9", 468.080, 33.073],
    ["M9", 460.080, 22.407],
    ["M9", 460.080, 27.740],
    ["M9", 460.080, 33.073],
    ["M9", 572.080, 22.407],
    ["M9", 572.080, 27.740],
    ["M9", 572.080, 33.073],
    ["M9", 564.080, 22.407],
    ["M9", 564.080, 27.740],
    ["M9", 564.080, 33.073],
    ["M9", 44.080, 47.407],
    ["M9", 44.080, 52.740],
    ["M9", 44.080, 58.073],
    ["M9", 36.080, 47.407],
    ["M9", 36.080, 52.740],
    ["M9", 36.080, 58.073],
    ["M9", 148.080, 47.407],
    ["M9", 148.080, 52.740],
    ["M9", 148.080, 58.073],
    ["M9", 140.080, 47.407],
    ["M9", 140.080, 52.740],
    ["M9", 140.080, 58.073],
    ["M9", 244.080, 47.407],
    ["M9", 244.080, 52.740],
    ["M9", 244.080, 58.073],
    ["M9", 236.080, 47.407],
    ["M9", 236.080, 52.740],
    ["M9", 236.080, 58.073],
    ["M9", 348.080, 47.407],
    ["M9", 348.080, 52.740],
    ["M9", 348.080, 58.073],
    ["M9", 340.080, 47.407],
    ["M9", 340.080, 52.740],
    ["M9", 340.080, 58.073],
    ["M9", 444.080, 47.407],
    ["M9", 444.080, 52.740],
    ["M9", 444.080, 58.073],
    ["M9", 436.080, 47.407],
    ["M9", 436.080, 52.740],
    ["M9", 436.080, 58.073],
    ["M9", 548.080, 47.407],
    ["M9", 548.080, 52.740],
    ["M9", 548.080, 58.073],
    ["M9", 540.080, 47.407],
    ["M9", 540.080, 52.740],
    ["M9", 540.080, 58.073],
    ["M9", 644.080, 47.407],
    ["M9", 644.080, 52.740],
    ["M9", 644.080, 58.073],
    ["M9", 636.080, 47.407],
    ["M9", 636.080, 52.740],
    ["M9", 636.080, 58.073],
    ["M9", 20.080, 72.407],
    ["M9", 20.080, 77.740],
    ["M9", 20.080, 83.073],
    ["M9", 12.080, 72.407],
    ["M9", 12.080, 77.740],
    ["M9", 12.080, 83.073],
    ["M9", 124.080, 72.407],
    ["M9", 124.080, 77.740],
    ["M9", 124.080, 83.073],
    ["M9", 116.080, 72.407],
    ["M9", 116.080, 77.740],
    ["M9", 116.080, 83.073],
    ["M9", 220.080, 72.407],
    ["M9", 220.080, 77.740],
    ["M9", 220.080, 83.073],
    ["M9", 212.080, 72.407],
    ["M9", 212.080, 77.740],
    ["M9", 212.080, 83.073],
    ["M9", 324.080, 72.407],
    ["M9", 324.080, 77.740],
    ["M9", 324.080, 83.073],
    ["M9", 316.080, 72.407],
    ["M9", 316.080, 77.740],
    ["M9", 316.080, 83.073],
    ["M9", 420.080, 72.407],
    ["M9", 420.080, 77.740],
    ["M9", 420.080, 83.073],
    ["M9", 412.080, 72.407],
    ["M9", 412.080, 77.740],
    ["M9", 412.080, 83.073],
    ["M9", 524.080, 72.407],
    ["M9", 524.080, 77.740],
    ["M9", 524.080, 83.073],
    ["M9", 516.080, 72.407],
    ["M9", 516.080, 77.740],
    ["M9", 516.080, 83.073],
    ["M9", 620.080, 72.407],
    ["M9", 620.080, 77.740],
    ["M9", 620.080, 83.073],
    ["M9", 612.080, 72.407],
    ["M9", 612.080, 77.740],
    ["M9", 612.080, 83.073],
    ["M9", 100.080, 97.407],
    ["M9", 100.080, 102.740],
    ["M9", 100.080, 108.073],
    ["M9", 92.080, 97.407],
    ["M9", 92.080, 102.740],
    ["M9", 92.080, 108.073],
    ["M9", 196.080, 97.407],
    ["M9", 196.080, 102.740],
    ["M9", 196.080, 108.073],
    ["M9", 188.080, 97.407],
    ["M9", 188.080, 102.740],
    ["M9", 188.080, 108.073],
    ["M9", 300.080, 97.407],
    ["M9", 300.080, 102.740],
    ["M9", 300.080, 108.073],
    ["M9", 292.080, 97.407],
    ["M9", 292.080, 102.740],
    ["M9", 292.080, 108.073],
    ["M9", 396.080, 97.407],
    ["M9", 396.080, 102.740],
    ["M9", 396.080, 108.073],
    ["M9", 388.080, 97.407],
    ["M9", 388.080, 102.740],
    ["M9", 388.080, 108.073],
    ["M9", 500.080, 97.407],
    ["M9", 500.080, 102.740],
    ["M9", 500.080, 108.073],
    ["M9", 492.080, 97.407],
    ["M9", 492.080, 102.740],
    ["M9", 492.080, 108.073],
    ["M9", 596.080, 97.407],
    ["M9", 596.080, 102.740],
    ["M9", 596.080, 108.073],
    ["M9", 588.080, 97.407],
    ["M9", 588.080, 102.740],
    ["M9", 588.080, 108.073],
    ["M9", 68.080, 122.407],
    ["M9", 68.080, 127.740],
    ["M9", 68.080, 133.073],
    ["M9", 60.080, 122.407],
    ["M9", 60.080, 127.740],
    ["M9", 60.080, 133.073],
    ["M9", 172.080, 122.407],
    ["M9", 172.080, 127.740],
    ["M9", 172.080, 133.073],
    ["M9", 164.080, 122.407],
    ["M9", 164.080, 127.740],
    ["M9", 164.080, 133.073],
    ["M9", 268.080, 122.407],
    ["M9", 268.080, 127.740],
    ["M9", 268.080, 133.073],
    ["M9", 260.080, 122.407],
    ["M9", 260.080, 127.740],
    ["M9", 260.080, 133.073],
    ["M9", 372.080, 122.407],
    ["M9", 372.080, 127.740],
    ["M9", 372.080, 133.073],
    ["M9", 364.080, 122.407],
    ["M9", 364.080, 127.740],
    ["M9", 364.080, 133.073],
    ["M9", 468.080, 122.407],
    ["M9", 468.080, 127.740],
    ["M9", 468.080, 133.073],
    ["M9", 460.080, 122.407],
    ["M9", 460.080, 127.740],
    ["M9", 460.080, 133.073],
    ["M9", 572.080, 122.407],
    ["M9", 572.080, 127.740],
    ["M9", 572.080, 133.073],
    ["M9", 564.080, 122.407],
    ["M9", 564.080, 127.740],
    ["M9", 564.080, 133.073],
    ["M9", 44.080, 147.407],
    ["M9", 44.080, 152.740],
    ["M9", 44.080, 158.073],
    ["M9", 36.080, 147.407],
    ["M9", 36.080, 152.740],
    ["M9", 36.080, 158.073],
    ["M9", 148.080, 147.407],
    ["M9", 148.080, 152.740],
    ["M9", 148.080, 158.073],
    ["M9", 140.080, 147.407],
    ["M9", 140.080, 152.740],
    ["M9", 140.080, 158.073],
    ["M9", 244.080, 147.407],
    ["M9", 244.080, 152.740],
    ["M9", 244.080, 158.073],
    ["M9", 236.080, 147.407],
    ["M9", 236.080, 152.740],
    ["M9", 236.080, 158.073],
    ["M9", 348.080, 147.407],
    ["M9", 348.080, 152.740],
    ["M9", 348.080, 158.073],
    ["M9", 340.080, 147.407],
    ["M9", 340.080, 152.740],
    ["M9", 340.080, 158.073],
    ["M9", 444.080, 147.407],
    ["M9", 444.080, 152.740],
    ["M9", 444.080, 158.073],
    ["M9", 436.080, 147.407],
    ["M9", 436.080, 152.740],
    ["M9", 436.080, 158.073],
    ["M9", 548.080, 147.407],
    ["M9", 548.080, 152.740],
    ["M9", 548.080, 158.073],
    ["M9", 540.080, 147.407],
    ["M9", 540.080, 152.740],
    ["M9", 540.080, 158.073],
    ["M9", 644.080, 147.407],
    ["M9", 644.080, 152.740],
    ["M9", 644.080, 158.073],
    ["M9", 636.080, 147.407],
    ["M9", 636.080, 152.740],
    ["M9", 636.080, 158.073],
    ["M9", 20.080, 172.407],
    ["M9", 20.080, 177.740],
    ["M9", 20.080, 183.073],
    ["M9", 12.080, 172.407],
    ["M9", 12.080, 177.740],
    ["M9", 12.080, 183.073],
    ["M9", 124.080, 172.407],
    ["M9", 124.080, 177.740],
    ["M9", 124.080, 183.073],
    ["M9", 116.080, 172.407],
    ["M9", 116.080, 177.740],
    ["M9", 116.080, 183.073],
    ["M9", 220.080, 172.407],
    ["M9", 220.080, 177.740],
    ["M9", 220.080, 183.073],
    ["M9", 212.080, 172.407],
    ["M9", 212.080, 177.740],
    ["M9", 212.080, 183.073],
    ["M9", 324.080, 172.407],
    ["M9", 324.080, 177.740],
    ["M9", 324.080, 183.073],
    ["M9", 316.080, 172.407],
    ["M9", 316.080, 177.740],
    ["M9", 316.080, 183.073],
    ["M9", 420.080, 172.407],
    ["M9", 420.080, 177.740],
    ["M9", 420.080, 183.073],
    ["M9", 412.080, 172.407],
    ["M9", 412.080, 177.740],
    ["M9", 412.080, 183.073],
    ["M9", 524.080, 172.407],
    ["M9", 524.080, 177.740],
    ["M9", 524.080, 183.073],
    ["M9", 516.080, 172.407],
    ["M9", 516.080, 177.740],
    ["M9", 516.080, 183.073],
    ["M9", 620.080, 172.407],
    ["M9", 620.080, 177.740],
    ["M9", 620.080, 183.073],
    ["M9", 612.080, 172.407],
    ["M9", 612.080, 177.740],
    ["M9", 612.080, 183.073],
    ["M9", 100.080, 197.407],
    ["M9", 100.080, 202.740],
    ["M9", 100.080, 208.073],
    ["M9", 92.080, 197.407],
    ["M9", 92.080, 202.740],
    ["M9", 92.080, 208.073],
    ["M9", 196.080, 197.407],
    ["M9", 196.080, 202.740],
    ["M9", 196.080, 208.073],
    ["M9", 188.080, 197.407],
    ["M9", 188.080, 202.740],
    ["M9", 188.080, 208.073],
    ["M9", 300.080, 197.407],
    ["M9", 300.080, 202.740],
    ["M9", 300.080, 208.073],
    ["M9", 292.080, 197.407],
    ["M9", 292.080, 202.740],
    ["M9", 292.080, 208.073],
    ["M9", 396.080, 197.407],
    ["M9", 396.080, 202.740],
    ["M9", 396.080, 208.073],
    ["M9", 388.080, 197.407],
    ["M9", 388.080, 202.740],
    ["M9", 388.080, 208.073],
    ["M9", 500.080, 197.407],
    ["M9", 500.080, 202.740],
    ["M9", 500.080, 208.073],
    ["M9", 492.080, 197.407],
    ["M9", 492.080, 202.740],
    ["M9", 492.080, 208.073],
    ["M9", 596.080, 197.407],
    ["M9", 596.080, 202.740],
    ["M9", 596.080, 208.073],
    ["M9", 588.080, 197.407],
    ["M9", 588.080, 202.740],
    ["M9", 588.080, 208.073],
    ["M9", 68.080, 222.407],
    ["M9", 68.080, 227.740],
    ["M9", 68.080, 233.073],
    ["M9", 60.080, 222.407],
    ["M9", 60.080, 227.740],
    ["M9", 60.080, 233.073],
    ["M9", 172.080, 222.407],
    ["M9", 172.080, 227.740],
    ["M9", 172.080, 233.073],
    ["M9", 164.080, 222.407],
    ["M9", 164.080, 227.740],
    ["M9", 164.080, 233.073],
    ["M9", 268.080, 222.407],
    ["M9", 268.080, 227.740],
    ["M9", 268.080, 233.073],
    ["M9", 260.080, 222.407],
    ["M9", 260.080, 227.740],
    ["M9", 260.080, 233.073],
    ["M9", 372.080, 222.407],
    ["M9", 372.080, 227.740],
    ["M9", 372.080, 233.073],
    ["M9", 364.080, 222.407],
    ["M9", 364.080, 227.740],
    ["M9", 364.080, 233.073],
    ["M9", 468.080, 222.407],
    ["M9", 468.080, 227.740],
    ["M9", 468.080, 233.073],
    ["M9", 460.080, 222.407],
    ["M9", 460.080, 227.740],
    ["M9", 460.080, 233.073],
    ["M9", 572.080, 222.407],
    ["M9", 572.080, 227.740],
    ["M9", 572.080, 233.073],
    ["M9", 564.080, 222.407],
    ["M9", 564.080, 227.740],
    ["M9", 564.080, 233.073],
    ["M9", 44.080, 247.407],
    ["M9", 44.080, 252.740],
    ["M9", 44.080, 258.073],
    ["M9", 36.080, 247.407],
    ["M9", 36.080, 252.740],
    ["M9", 36.080, 258.073],
    ["M9", 148.080, 247.407],
    ["M9", 148.080, 252.740],
    ["M9", 148.080, 258.073],
    ["M9", 140.080, 247.407],
    ["M9", 140.080, 252.740],
    ["M9", 140.080, 258.073],
    ["M9", 244.080, 247.407],
    ["M9", 244.080, 252.740],
    ["M9", 244.080, 258.073],
    ["M9", 236.080, 247.407],
    ["M9", 236.080, 252.740],
    ["M9", 236.080, 258.073],
    ["M9", 348.080, 247.407],
    ["M9", 348.080, 252.740],
    ["M9", 348.080, 258.073],
    ["M9", 340.080, 247.407],
    ["M9", 340.080, 252.740],
    ["M9", 340.080, 258.073],
    ["M9", 444.080, 247.407],
    ["M9", 444.080, 252.740],
    ["M9", 444.080, 258.073],
    ["M9", 436.080, 247.407],
    ["M9", 436.080, 252.740],
    ["M9", 436.080, 258.073],
    ["M9", 548.080, 247.407],
    ["M9", 548.080, 252.740],
    ["M9", 548.080, 258.073],
    ["M9", 540.080, 247.407],
    ["M9", 540.080, 252.740],
    ["M9", 540.080, 258.073],
    ["M9", 644.080, 247.407],
    ["M9", 644.080, 252.740],
    ["M9", 644.080, 258.073],
    ["M9", 636.080, 247.407],
    ["M9", 636.080, 252.740],
    ["M9", 636.080, 258.073],
    ["M9", 20.080, 272.407],
    ["M9", 20.080, 277.740],
    ["M9", 20.080, 283.073],
    ["M9", 12.080, 272.407],
    ["M9", 12.080, 277.740],
    ["M9", 12.080, 283.073],
    ["M9", 124.080, 272.407],
    ["M9", 124.080, 277.740],
    ["M9", 124.080, 283.073],
    ["M9", 116.080, 272.407],
    ["M9", 116.080, 277.740],
    ["M9", 116.080, 283.073],
    ["M9", 220.080, 272.407],
    ["M9", 220.080, 277.740],
    ["M9", 220.080, 283.073],
    ["M9", 212.080, 272.407],
    ["M9", 212.080, 277.740],
    ["M9", 212.080, 283.073],
    ["M9", 324.080, 272.407],
    ["M9", 324.080, 277.740],
    ["M9", 324.080, 283.073],
    ["M9", 316.080, 272.407],
    ["M9", 316.080, 277.740],
    ["M9", 316.080, 283.073],
    ["M9", 420.080, 272.407],
    ["M9", 420.080, 277.740],
    ["M9", 420.080, 283.073],
    ["M9", 412.080, 272.407],
    ["M9", 412.080, 277.740],
    ["M9", 412.080, 283.073],
    ["M9", 524.080, 272.407],
    ["M9", 524.080, 277.740],
    ["M9", 524.080, 283.073],
    ["M9", 516.080, 272.407],
    ["M9", 516.080, 277.740],
    ["M9", 516.080, 283.073],
    ["M9", 620.080, 272.407],
    ["M9", 620.080, 277.740],
    ["M9", 620.080, 283.073],
    ["M9", 612.080, 272.407],
    ["M9", 612.080, 277.740],
    ["M9", 612.080, 283.073],
    ["M9", 100.080, 297.407],
    ["M9", 100.080, 302.740],
    ["M9", 100.080, 308.073],
    ["M9", 92.080, 297.407],
    ["M9", 92.080, 302.740],
    ["M9", 92.080, 308.073],
    ["M9", 196.080, 297.407],
    ["M9", 196.080, 302.740],
    ["M9", 196.080, 308.073],
    ["M9", 188.080, 297.407],
    ["M9", 188.080, 302.740],
    ["M9", 188.080, 308.073],
    ["M9", 300.080, 297.407],
    ["M9", 300.080, 302.740],
    ["M9", 300.080, 308.073],
    ["M9", 292.080, 297.407],
    ["M9", 292.080, 302.740],
    ["M9", 292.080, 308.073],
    ["M9", 396.080, 297.407],
    ["M9", 396.080, 302.740],
    ["M9", 396.080, 308.073],
    ["M9", 388.080, 297.407],
    ["M9", 388.080, 302.740],
    ["M9", 388.080, 308.073],
    ["M9", 500.080, 297.407],
    ["M9", 500.080, 302.740],
    ["M9", 500.080, 308.073],
    ["M9", 492.080, 297.407],
    ["M9", 492.080, 302.740],
    ["M9", 492.080, 308.073],
    ["M9", 596.080, 297.407],
    ["M9", 596.080, 302.740],
    ["M9", 596.080, 308.073],
    ["M9", 588.080, 297.407],
    ["M9", 588.080, 302.740],
    ["M9", 588.080, 308.073],
]

# Lockup latches (DLL, sized by repair) that the scan stitcher puts at each scan output and
# at each change of clock domain in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low so that the next element captures the previous cycle's bit"
