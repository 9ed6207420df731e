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
what = "constant_output"
names = ["warp_flit[143]", "warp_flit[287]", "warp_flit[431]", "warp_flit[575]", "warp_flit[719]", "warp_flit[863]", "warp_flit[1007]", "warp_flit[1151]"]
reason = "the top bit of each shader engine's flit control field is reserved and always sent as zero; the crossbar's inputs set it (RTL commit 27d5d85), so each warp port drives it from a tie cell"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register map decodes haddr[11:2] of single-word accesses; bursts, sizes and protection need no decode"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_acknowledge", "core_busy", "core_request", "top_rst_n", "u_ahb_regs.gen_status_sync[*].u_sync.d", "u_test_ctrl.select_ack", "u_test_ctrl.select_request", "u_test_ctrl.start_ack", "u_test_ctrl.start_request"]
reason = "request, acknowledge, busy flag, reset state and status bits, each through a two-flop vbc_sync"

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
    ["M9", 23.080, 25.377],
    ["M9", 23.080, 30.710],
    ["M9", 23.080, 36.043],
    ["M9", 15.080, 25.377],
    ["M9", 15.080, 30.710],
    ["M9", 15.080, 36.043],
    ["M9", 119.080, 25.377],
    ["M9", 119.080, 30.710],
    ["M9", 119.080, 36.043],
    ["M9", 111.080, 25.377],
    ["M9", 111.080, 30.710],
    ["M9", 111.080, 36.043],
    ["M9", 223.080, 25.377],
    ["M9", 223.080, 30.710],
    ["M9", 223.080, 36.043],
    ["M9", 215.080, 25.377],
    ["M9", 215.080, 30.710],
    ["M9", 215.080, 36.043],
    ["M9", 319.080, 25.377],
    ["M9", 319.080, 30.710],
    ["M9", 319.080, 36.043],
    ["M9", 311.080, 25.377],
    ["M9", 311.080, 30.710],
    ["M9", 311.080, 36.043],
    ["M9", 423.080, 25.377],
    ["M9", 423.080, 30.710],
    ["M9", 423.080, 36.043],
    ["M9", 415.080, 25.377],
    ["M9", 415.080, 30.710],
    ["M9", 415.080, 36.043],
    ["M9", 519.080, 25.377],
    ["M9", 519.080, 30.710],
    ["M9", 519.080, 36.043],
    ["M9", 511.080, 25.377],
    ["M9", 511.080, 30.710],
    ["M9", 511.080, 36.043],
    ["M9", 623.080, 25.377],
    ["M9", 623.080, 30.710],
    ["M9", 623.080, 36.043],
    ["M9", 615.080, 25.377],
    ["M9", 615.080, 30.710],
    ["M9", 615.080, 36.043],
    ["M9", 95.080, 50.377],
    ["M9", 95.080, 55.710],
    ["M9", 95.080, 61.043],
    ["M9", 87.080, 50.377],
    ["M9", 87.080, 55.710],
    ["M9", 87.080, 61.043],
    ["M9", 199.080, 50.377],
    ["M9", 199.080, 55.710],
    ["M9", 199.080, 61.043],
    ["M9", 191.080, 50.377],
    ["M9", 191.080, 55.710],
    ["M9", 191.080, 61.043],
    ["M9", 295.080, 50.377],
    ["M9", 295.080, 55.710],
    ["M9", 295.080, 61.043],
    ["M9", 287.080, 50.377],
    ["M9", 287.080, 55.710],
    ["M9", 287.080, 61.043],
    ["M9", 399.080, 50.377],
    ["M9", 399.080, 55.710],
    ["M9", 399.080, 61.043],
    ["M9", 391.080, 50.377],
    ["M9", 391.080, 55.710],
    ["M9", 391.080, 61.043],
    ["M9", 495.080, 50.377],
    ["M9", 495.080, 55.710],
    ["M9", 495.080, 61.043],
    ["M9", 487.080, 50.377],
    ["M9", 487.080, 55.710],
    ["M9", 487.080, 61.043],
    ["M9", 599.080, 50.377],
    ["M9", 599.080, 55.710],
    ["M9", 599.080, 61.043],
    ["M9", 591.080, 50.377],
    ["M9", 591.080, 55.710],
    ["M9", 591.080, 61.043],
    ["M9", 71.080, 75.377],
    ["M9", 71.080, 80.710],
    ["M9", 71.080, 86.043],
    ["M9", 63.080, 75.377],
    ["M9", 63.080, 80.710],
    ["M9", 63.080, 86.043],
    ["M9", 175.080, 75.377],
    ["M9", 175.080, 80.710],
    ["M9", 175.080, 86.043],
    ["M9", 167.080, 75.377],
    ["M9", 167.080, 80.710],
    ["M9", 167.080, 86.043],
    ["M9", 271.080, 75.377],
    ["M9", 271.080, 80.710],
    ["M9", 271.080, 86.043],
    ["M9", 263.080, 75.377],
    ["M9", 263.080, 80.710],
    ["M9", 263.080, 86.043],
    ["M9", 375.080, 75.377],
    ["M9", 375.080, 80.710],
    ["M9", 375.080, 86.043],
    ["M9", 367.080, 75.377],
    ["M9", 367.080, 80.710],
    ["M9", 367.080, 86.043],
    ["M9", 471.080, 75.377],
    ["M9", 471.080, 80.710],
    ["M9", 471.080, 86.043],
    ["M9", 463.080, 75.377],
    ["M9", 463.080, 80.710],
    ["M9", 463.080, 86.043],
    ["M9", 575.080, 75.377],
    ["M9", 575.080, 80.710],
    ["M9", 575.080, 86.043],
    ["M9", 567.080, 75.377],
    ["M9", 567.080, 80.710],
    ["M9", 567.080, 86.043],
    ["M9", 47.080, 100.377],
    ["M9", 47.080, 105.710],
    ["M9", 47.080, 111.043],
    ["M9", 39.080, 100.377],
    ["M9", 39.080, 105.710],
    ["M9", 39.080, 111.043],
    ["M9", 143.080, 100.377],
    ["M9", 143.080, 105.710],
    ["M9", 143.080, 111.043],
    ["M9", 135.080, 100.377],
    ["M9", 135.080, 105.710],
    ["M9", 135.080, 111.043],
    ["M9", 247.080, 100.377],
    ["M9", 247.080, 105.710],
    ["M9", 247.080, 111.043],
    ["M9", 239.080, 100.377],
    ["M9", 239.080, 105.710],
    ["M9", 239.080, 111.043],
    ["M9", 343.080, 100.377],
    ["M9", 343.080, 105.710],
    ["M9", 343.080, 111.043],
    ["M9", 335.080, 100.377],
    ["M9", 335.080, 105.710],
    ["M9", 335.080, 111.043],
    ["M9", 447.080, 100.377],
    ["M9", 447.080, 105.710],
    ["M9", 447.080, 111.043],
    ["M9", 439.080, 100.377],
    ["M9", 439.080, 105.710],
    ["M9", 439.080, 111.043],
    ["M9", 543.080, 100.377],
    ["M9", 543.080, 105.710],
    ["M9", 543.080, 111.043],
    ["M9", 535.080, 100.377],
    ["M9", 535.080, 105.710],
    ["M9", 535.080, 111.043],
    ["M9", 647.080, 100.377],
    ["M9", 647.080, 105.710],
    ["M9", 647.080, 111.043],
    ["M9", 639.080, 100.377],
    ["M9", 639.080, 105.710],
    ["M9", 639.080, 111.043],
    ["M9", 23.080, 125.377],
    ["M9", 23.080, 130.710],
    ["M9", 23.080, 136.043],
    ["M9", 15.080, 125.377],
    ["M9", 15.080, 130.710],
    ["M9", 15.080, 136.043],
    ["M9", 119.080, 125.377],
    ["M9", 119.080, 130.710],
    ["M9", 119.080, 136.043],
    ["M9", 111.080, 125.377],
    ["M9", 111.080, 130.710],
    ["M9", 111.080, 136.043],
    ["M9", 223.080, 125.377],
    ["M9", 223.080, 130.710],
    ["M9", 223.080, 136.043],
    ["M9", 215.080, 125.377],
    ["M9", 215.080, 130.710],
    ["M9", 215.080, 136.043],
    ["M9", 319.080, 125.377],
    ["M9", 319.080, 130.710],
    ["M9", 319.080, 136.043],
    ["M9", 311.080, 125.377],
    ["M9", 311.080, 130.710],
    ["M9", 311.080, 136.043],
    ["M9", 423.080, 125.377],
    ["M9", 423.080, 130.710],
    ["M9", 423.080, 136.043],
    ["M9", 415.080, 125.377],
    ["M9", 415.080, 130.710],
    ["M9", 415.080, 136.043],
    ["M9", 519.080, 125.377],
    ["M9", 519.080, 130.710],
    ["M9", 519.080, 136.043],
    ["M9", 511.080, 125.377],
    ["M9", 511.080, 130.710],
    ["M9", 511.080, 136.043],
    ["M9", 623.080, 125.377],
    ["M9", 623.080, 130.710],
    ["M9", 623.080, 136.043],
    ["M9", 615.080, 125.377],
    ["M9", 615.080, 130.710],
    ["M9", 615.080, 136.043],
    ["M9", 95.080, 150.377],
    ["M9", 95.080, 155.710],
    ["M9", 95.080, 161.043],
    ["M9", 87.080, 150.377],
    ["M9", 87.080, 155.710],
    ["M9", 87.080, 161.043],
    ["M9", 199.080, 150.377],
    ["M9", 199.080, 155.710],
    ["M9", 199.080, 161.043],
    ["M9", 191.080, 150.377],
    ["M9", 191.080, 155.710],
    ["M9", 191.080, 161.043],
    ["M9", 295.080, 150.377],
    ["M9", 295.080, 155.710],
    ["M9", 295.080, 161.043],
    ["M9", 287.080, 150.377],
    ["M9", 287.080, 155.710],
    ["M9", 287.080, 161.043],
    ["M9", 399.080, 150.377],
    ["M9", 399.080, 155.710],
    ["M9", 399.080, 161.043],
    ["M9", 391.080, 150.377],
    ["M9", 391.080, 155.710],
    ["M9", 391.080, 161.043],
    ["M9", 495.080, 150.377],
    ["M9", 495.080, 155.710],
    ["M9", 495.080, 161.043],
    ["M9", 487.080, 150.377],
    ["M9", 487.080, 155.710],
    ["M9", 487.080, 161.043],
    ["M9", 599.080, 150.377],
    ["M9", 599.080, 155.710],
    ["M9", 599.080, 161.043],
    ["M9", 591.080, 150.377],
    ["M9", 591.080, 155.710],
    ["M9", 591.080, 161.043],
    ["M9", 71.080, 175.377],
    ["M9", 71.080, 180.710],
    ["M9", 71.080, 186.043],
    ["M9", 63.080, 175.377],
    ["M9", 63.080, 180.710],
    ["M9", 63.080, 186.043],
    ["M9", 175.080, 175.377],
    ["M9", 175.080, 180.710],
    ["M9", 175.080, 186.043],
    ["M9", 167.080, 175.377],
    ["M9", 167.080, 180.710],
    ["M9", 167.080, 186.043],
    ["M9", 271.080, 175.377],
    ["M9", 271.080, 180.710],
    ["M9", 271.080, 186.043],
    ["M9", 263.080, 175.377],
    ["M9", 263.080, 180.710],
    ["M9", 263.080, 186.043],
    ["M9", 375.080, 175.377],
    ["M9", 375.080, 180.710],
    ["M9", 375.080, 186.043],
    ["M9", 367.080, 175.377],
    ["M9", 367.080, 180.710],
    ["M9", 367.080, 186.043],
    ["M9", 471.080, 175.377],
    ["M9", 471.080, 180.710],
    ["M9", 471.080, 186.043],
    ["M9", 463.080, 175.377],
    ["M9", 463.080, 180.710],
    ["M9", 463.080, 186.043],
    ["M9", 575.080, 175.377],
    ["M9", 575.080, 180.710],
    ["M9", 575.080, 186.043],
    ["M9", 567.080, 175.377],
    ["M9", 567.080, 180.710],
    ["M9", 567.080, 186.043],
    ["M9", 47.080, 200.377],
    ["M9", 47.080, 205.710],
    ["M9", 47.080, 211.043],
    ["M9", 39.080, 200.377],
    ["M9", 39.080, 205.710],
    ["M9", 39.080, 211.043],
    ["M9", 143.080, 200.377],
    ["M9", 143.080, 205.710],
    ["M9", 143.080, 211.043],
    ["M9", 135.080, 200.377],
    ["M9", 135.080, 205.710],
    ["M9", 135.080, 211.043],
    ["M9", 247.080, 200.377],
    ["M9", 247.080, 205.710],
    ["M9", 247.080, 211.043],
    ["M9", 239.080, 200.377],
    ["M9", 239.080, 205.710],
    ["M9", 239.080, 211.043],
    ["M9", 343.080, 200.377],
    ["M9", 343.080, 205.710],
    ["M9", 343.080, 211.043],
    ["M9", 335.080, 200.377],
    ["M9", 335.080, 205.710],
    ["M9", 335.080, 211.043],
    ["M9", 447.080, 200.377],
    ["M9", 447.080, 205.710],
    ["M9", 447.080, 211.043],
    ["M9", 439.080, 200.377],
    ["M9", 439.080, 205.710],
    ["M9", 439.080, 211.043],
    ["M9", 543.080, 200.377],
    ["M9", 543.080, 205.710],
    ["M9", 543.080, 211.043],
    ["M9", 535.080, 200.377],
    ["M9", 535.080, 205.710],
    ["M9", 535.080, 211.043],
    ["M9", 647.080, 200.377],
    ["M9", 647.080, 205.710],
    ["M9", 647.080, 211.043],
    ["M9", 639.080, 200.377],
    ["M9", 639.080, 205.710],
    ["M9", 639.080, 211.043],
    ["M9", 23.080, 225.377],
    ["M9", 23.080, 230.710],
    ["M9", 23.080, 236.043],
    ["M9", 15.080, 225.377],
    ["M9", 15.080, 230.710],
    ["M9", 15.080, 236.043],
    ["M9", 119.080, 225.377],
    ["M9", 119.080, 230.710],
    ["M9", 119.080, 236.043],
    ["M9", 111.080, 225.377],
    ["M9", 111.080, 230.710],
    ["M9", 111.080, 236.043],
    ["M9", 223.080, 225.377],
    ["M9", 223.080, 230.710],
    ["M9", 223.080, 236.043],
    ["M9", 215.080, 225.377],
    ["M9", 215.080, 230.710],
    ["M9", 215.080, 236.043],
    ["M9", 319.080, 225.377],
    ["M9", 319.080, 230.710],
    ["M9", 319.080, 236.043],
    ["M9", 311.080, 225.377],
    ["M9", 311.080, 230.710],
    ["M9", 311.080, 236.043],
    ["M9", 423.080, 225.377],
    ["M9", 423.080, 230.710],
    ["M9", 423.080, 236.043],
    ["M9", 415.080, 225.377],
    ["M9", 415.080, 230.710],
    ["M9", 415.080, 236.043],
    ["M9", 519.080, 225.377],
    ["M9", 519.080, 230.710],
    ["M9", 519.080, 236.043],
    ["M9", 511.080, 225.377],
    ["M9", 511.080, 230.710],
    ["M9", 511.080, 236.043],
    ["M9", 623.080, 225.377],
    ["M9", 623.080, 230.710],
    ["M9", 623.080, 236.043],
    ["M9", 615.080, 225.377],
    ["M9", 615.080, 230.710],
    ["M9", 615.080, 236.043],
    ["M9", 95.080, 250.377],
    ["M9", 95.080, 255.710],
    ["M9", 95.080, 261.043],
    ["M9", 87.080, 250.377],
    ["M9", 87.080, 255.710],
    ["M9", 87.080, 261.043],
    ["M9", 199.080, 250.377],
    ["M9", 199.080, 255.710],
    ["M9", 199.080, 261.043],
    ["M9", 191.080, 250.377],
    ["M9", 191.080, 255.710],
    ["M9", 191.080, 261.043],
    ["M9", 295.080, 250.377],
    ["M9", 295.080, 255.710],
    ["M9", 295.080, 261.043],
    ["M9", 287.080, 250.377],
    ["M9", 287.080, 255.710],
    ["M9", 287.080, 261.043],
    ["M9", 399.080, 250.377],
    ["M9", 399.080, 255.710],
    ["M9", 399.080, 261.043],
    ["M9", 391.080, 250.377],
    ["M9", 391.080, 255.710],
    ["M9", 391.080, 261.043],
    ["M9", 495.080, 250.377],
    ["M9", 495.080, 255.710],
    ["M9", 495.080, 261.043],
    ["M9", 487.080, 250.377],
    ["M9", 487.080, 255.710],
    ["M9", 487.080, 261.043],
    ["M9", 599.080, 250.377],
    ["M9", 599.080, 255.710],
    ["M9", 599.080, 261.043],
    ["M9", 591.080, 250.377],
    ["M9", 591.080, 255.710],
    ["M9", 591.080, 261.043],
    ["M9", 71.080, 275.377],
    ["M9", 71.080, 280.710],
    ["M9", 71.080, 286.043],
    ["M9", 63.080, 275.377],
    ["M9", 63.080, 280.710],
    ["M9", 63.080, 286.043],
    ["M9", 175.080, 275.377],
    ["M9", 175.080, 280.710],
    ["M9", 175.080, 286.043],
    ["M9", 167.080, 275.377],
    ["M9", 167.080, 280.710],
    ["M9", 167.080, 286.043],
    ["M9", 271.080, 275.377],
    ["M9", 271.080, 280.710],
    ["M9", 271.080, 286.043],
    ["M9", 263.080, 275.377],
    ["M9", 263.080, 280.710],
    ["M9", 263.080, 286.043],
    ["M9", 375.080, 275.377],
    ["M9", 375.080, 280.710],
    ["M9", 375.080, 286.043],
    ["M9", 367.080, 275.377],
    ["M9", 367.080, 280.710],
    ["M9", 367.080, 286.043],
    ["M9", 471.080, 275.377],
    ["M9", 471.080, 280.710],
    ["M9", 471.080, 286.043],
    ["M9", 463.080, 275.377],
    ["M9", 463.080, 280.710],
    ["M9", 463.080, 286.043],
    ["M9", 575.080, 275.377],
    ["M9", 575.080, 280.710],
    ["M9", 575.080, 286.043],
    ["M9", 567.080, 275.377],
    ["M9", 567.080, 280.710],
    ["M9", 567.080, 286.043],
    ["M9", 47.080, 300.377],
    ["M9", 47.080, 305.710],
    ["M9", 47.080, 311.043],
    ["M9", 39.080, 300.377],
    ["M9", 39.080, 305.710],
    ["M9", 39.080, 311.043],
    ["M9", 143.080, 300.377],
    ["M9", 143.080, 305.710],
    ["M9", 143.080, 311.043],
    ["M9", 135.080, 300.377],
    ["M9", 135.080, 305.710],
    ["M9", 135.080, 311.043],
    ["M9", 247.080, 300.377],
    ["M9", 247.080, 305.710],
    ["M9", 247.080, 311.043],
    ["M9", 239.080, 300.377],
    ["M9", 239.080, 305.710],
    ["M9", 239.080, 311.043],
    ["M9", 343.080, 300.377],
    ["M9", 343.080, 305.710],
    ["M9", 343.080, 311.043],
    ["M9", 335.080, 300.377],
    ["M9", 335.080, 305.710],
    ["M9", 335.080, 311.043],
    ["M9", 447.080, 300.377],
    ["M9", 447.080, 305.710],
    ["M9", 447.080, 311.043],
    ["M9", 439.080, 300.377],
    ["M9", 439.080, 305.710],
    ["M9", 439.080, 311.043],
    ["M9", 543.080, 300.377],
    ["M9", 543.080, 305.710],
    ["M9", 543.080, 311.043],
    ["M9", 535.080, 300.377],
    ["M9", 535.080, 305.710],
    ["M9", 535.080, 311.043],
    ["M9", 647.080, 300.377],
    ["M9", 647.080, 305.710],
    ["M9", 647.080, 311.043],
    ["M9", 639.080, 300.377],
    ["M9", 639.080, 305.710],
    ["M9", 639.080, 311.043],
]
sources.VSS = [
    ["M9", 68.080, 25.377],
    ["M9", 68.080, 30.710],
    ["M9", 68.080, 36.043],
    ["M9", 60.080, 25.377],
    ["M9", 60.080, 30.710],
    ["M9", 60.080, 36.043],
    ["M9", 172.080, 25.377],
    ["M9", 172.080, 30.710],
    ["M9", 172.080, 36.043],
    ["M9", 164.080, 25.377],
    ["M9", 164.080, 30.710],
    ["M9", 164.080, 36.043],
    ["M9", 268.080, 25.377],
    ["M9", 268.080, 30.710],
    ["M9", 268.080, 36.043],
    ["M9", 260.080, 25.377],
    ["M9", 260.080, 30.710],
    ["M9", 260.080, 36.043],
    ["M9", 372.080, 25.377],
    ["M9", 372.080, 30.710],
    ["M9", 372.080, 36.043],
    ["M9", 364.080, 25.377],
    ["M9", 364.080, 30.710],
    ["M9", 364.080, 36.043],
    ["M9", 468.080, 25.377],
    ["M9", 468.080, 30.710],
    ["M9", 468.080, 36.043],
    ["M9", 460.080, 25.377],
    ["M9", 460.080, 30.710],
    ["M9", 460.080, 36.043],
    ["M9", 572.080, 25.377],
    ["M9", 572.080, 30.710],
    ["M9", 572.080, 36.043],
    ["M9", 564.080, 25.377],
    ["M9", 564.080, 30.710],
    ["M9", 564.080, 36.043],
    ["M9", 44.080, 50.377],
    ["M9", 44.080, 55.710],
    ["M9", 44.080, 61.043],
    ["M9", 36.080, 50.377],
    ["M9", 36.080, 55.710],
    ["M9", 36.080, 61.043],
    ["M9", 148.080, 50.377],
    ["M9", 148.080, 55.710],
    ["M9", 148.080, 61.043],
    ["M9", 140.080, 50.377],
    ["M9", 140.080, 55.710],
    ["M9", 140.080, 61.043],
    ["M9", 244.080, 50.377],
    ["M9", 244.080, 55.710],
    ["M9", 244.080, 61.043],
    ["M9", 236.080, 50.377],
    ["M9", 236.080, 55.710],
    ["M9", 236.080, 61.043],
    ["M9", 348.080, 50.377],
    ["M9", 348.080, 55.710],
    ["M9", 348.080, 61.043],
    ["M9", 340.080, 50.377],
    ["M9", 340.080, 55.710],
    ["M9", 340.080, 61.043],
    ["M9", 444.080, 50.377],
    ["M9", 444.080, 55.710],
    ["M9", 444.080, 61.043],
    ["M9", 436.080, 50.377],
    ["M9", 436.080, 55.710],
    ["M9", 436.080, 61.043],
    ["M9", 548.080, 50.377],
    ["M9", 548.080, 55.710],
    ["M9", 548.080, 61.043],
    ["M9", 540.080, 50.377],
    ["M9", 540.080, 55.710],
    ["M9", 540.080, 61.043],
    ["M9", 644.080, 50.377],
    ["M9", 644.080, 55.710],
    ["M9", 644.080, 61.043],
    ["M9", 636.080, 50.377],
    ["M9", 636.080, 55.710],
    ["M9", 636.080, 61.043],
    ["M9", 20.080, 75.377],
    ["M9", 20.080, 80.710],
    ["M9", 20.080, 86.043],
    ["M9", 12.080, 75.377],
    ["M9", 12.080, 80.710],
    ["M9", 12.080, 86.043],
    ["M9", 124.080, 75.377],
    ["M9", 124.080, 80.710],
    ["M9", 124.080, 86.043],
    ["M9", 116.080, 75.377],
    ["M9", 116.080, 80.710],
    ["M9", 116.080, 86.043],
    ["M9", 220.080, 75.377],
    ["M9", 220.080, 80.710],
    ["M9", 220.080, 86.043],
    ["M9", 212.080, 75.377],
    ["M9", 212.080, 80.710],
    ["M9", 212.080, 86.043],
    ["M9", 324.080, 75.377],
    ["M9", 324.080, 80.710],
    ["M9", 324.080, 86.043],
    ["M9", 316.080, 75.377],
    ["M9", 316.080, 80.710],
    ["M9", 316.080, 86.043],
    ["M9", 420.080, 75.377],
    ["M9", 420.080, 80.710],
    ["M9", 420.080, 86.043],
    ["M9", 412.080, 75.377],
    ["M9", 412.080, 80.710],
    ["M9", 412.080, 86.043],
    ["M9", 524.080, 75.377],
    ["M9", 524.080, 80.710],
    ["M9", 524.080, 86.043],
    ["M9", 516.080, 75.377],
    ["M9", 516.080, 80.710],
    ["M9", 516.080, 86.043],
    ["M9", 620.080, 75.377],
    ["M9", 620.080, 80.710],
    ["M9", 620.080, 86.043],
    ["M9", 612.080, 75.377],
    ["M9", 612.080, 80.710],
    ["M9", 612.080, 86.043],
    ["M9", 100.080, 100.377],
    ["M9", 100.080, 105.710],
    ["M9", 100.080, 111.043],
    ["M9", 92.080, 100.377],
    ["M9", 92.080, 105.710],
    ["M9", 92.080, 111.043],
    ["M9", 196.080, 100.377],
    ["M9", 196.080, 105.710],
    ["M9", 196.080, 111.043],
    ["M9", 188.080, 100.377],
    ["M9", 188.080, 105.710],
    ["M9", 188.080, 111.043],
    ["M9", 300.080, 100.377],
    ["M9", 300.080, 105.710],
    ["M9", 300.080, 111.043],
    ["M9", 292.080, 100.377],
    ["M9", 292.080, 105.710],
    ["M9", 292.080, 111.043],
    ["M9", 396.080, 100.377],
    ["M9", 396.080, 105.710],
    ["M9", 396.080, 111.043],
    ["M9", 388.080, 100.377],
    ["M9", 388.080, 105.710],
    ["M9", 388.080, 111.043],
    ["M9", 500.080, 100.377],
    ["M9", 500.080, 105.710],
    ["M9", 500.080, 111.043],
    ["M9", 492.080, 100.377],
    ["M9", 492.080, 105.710],
    ["M9", 492.080, 111.043],
    ["M9", 596.080, 100.377],
    ["M9", 596.080, 105.710],
    ["M9", 596.080, 111.043],
    ["M9", 588.080, 100.377],
    ["M9", 588.080, 105.710],
    ["M9", 588.080, 111.043],
    ["M9", 68.080, 125.377],
    ["M9", 68.080, 130.710],
    ["M9", 68.080, 136.043],
    ["M9", 60.080, 125.377],
    ["M9", 60.080, 130.710],
    ["M9", 60.080, 136.043],
    ["M9", 172.080, 125.377],
    ["M9", 172.080, 130.710],
    ["M9", 172.080, 136.043],
    ["M9", 164.080, 125.377],
    ["M9", 164.080, 130.710],
    ["M9", 164.080, 136.043],
    ["M9", 268.080, 125.377],
    ["M9", 268.080, 130.710],
    ["M9", 268.080, 136.043],
    ["M9", 260.080, 125.377],
    ["M9", 260.080, 130.710],
    ["M9", 260.080, 136.043],
    ["M9", 372.080, 125.377],
    ["M9", 372.080, 130.710],
    ["M9", 372.080, 136.043],
    ["M9", 364.080, 125.377],
    ["M9", 364.080, 130.710],
    ["M9", 364.080, 136.043],
    ["M9", 468.080, 125.377],
    ["M9", 468.080, 130.710],
    ["M9", 468.080, 136.043],
    ["M9", 460.080, 125.377],
    ["M9", 460.080, 130.710],
    ["M9", 460.080, 136.043],
    ["M9", 572.080, 125.377],
    ["M9", 572.080, 130.710],
    ["M9", 572.080, 136.043],
    ["M9", 564.080, 125.377],
    ["M9", 564.080, 130.710],
    ["M9", 564.080, 136.043],
    ["M9", 44.080, 150.377],
    ["M9", 44.080, 155.710],
    ["M9", 44.080, 161.043],
    ["M9", 36.080, 150.377],
    ["M9", 36.080, 155.710],
    ["M9", 36.080, 161.043],
    ["M9", 148.080, 150.377],
    ["M9", 148.080, 155.710],
    ["M9", 148.080, 161.043],
    ["M9", 140.080, 150.377],
    ["M9", 140.080, 155.710],
    ["M9", 140.080, 161.043],
    ["M9", 244.080, 150.377],
    ["M9", 244.080, 155.710],
    ["M9", 244.080, 161.043],
    ["M9", 236.080, 150.377],
    ["M9", 236.080, 155.710],
    ["M9", 236.080, 161.043],
    ["M9", 348.080, 150.377],
    ["M9", 348.080, 155.710],
    ["M9", 348.080, 161.043],
    ["M9", 340.080, 150.377],
    ["M9", 340.080, 155.710],
    ["M9", 340.080, 161.043],
    ["M9", 444.080, 150.377],
    ["M9", 444.080, 155.710],
    ["M9", 444.080, 161.043],
    ["M9", 436.080, 150.377],
    ["M9", 436.080, 155.710],
    ["M9", 436.080, 161.043],
    ["M9", 548.080, 150.377],
    ["M9", 548.080, 155.710],
    ["M9", 548.080, 161.043],
    ["M9", 540.080, 150.377],
    ["M9", 540.080, 155.710],
    ["M9", 540.080, 161.043],
    ["M9", 644.080, 150.377],
    ["M9", 644.080, 155.710],
    ["M9", 644.080, 161.043],
    ["M9", 636.080, 150.377],
    ["M9", 636.080, 155.710],
    ["M9", 636.080, 161.043],
    ["M9", 20.080, 175.377],
    ["M9", 20.080, 180.710],
    ["M9", 20.080, 186.043],
    ["M9", 12.080, 175.377],
    ["M9", 12.080, 180.710],
    ["M9", 12.080, 186.043],
    ["M9", 124.080, 175.377],
    ["M9", 124.080, 180.710],
    ["M9", 124.080, 186.043],
    ["M9", 116.080, 175.377],
    ["M9", 116.080, 180.710],
    ["M9", 116.080, 186.043],
    ["M9", 220.080, 175.377],
    ["M9", 220.080, 180.710],
    ["M9", 220.080, 186.043],
    ["M9", 212.080, 175.377],
    ["M9", 212.080, 180.710],
    ["M9", 212.080, 186.043],
    ["M9", 324.080, 175.377],
    ["M9", 324.080, 180.710],
    ["M9", 324.080, 186.043],
    ["M9", 316.080, 175.377],
    ["M9", 316.080, 180.710],
    ["M9", 316.080, 186.043],
    ["M9", 420.080, 175.377],
    ["M9", 420.080, 180.710],
    ["M9", 420.080, 186.043],
    ["M9", 412.080, 175.377],
    ["M9", 412.080, 180.710],
    ["M9", 412.080, 186.043],
    ["M9", 524.080, 175.377],
    ["M9", 524.080, 180.710],
    ["M9", 524.080, 186.043],
    ["M9", 516.080, 175.377],
    ["M9", 516.080, 180.710],
    ["M9", 516.080, 186.043],
    ["M9", 620.080, 175.377],
    ["M9", 620.080, 180.710],
    ["M9", 620.080, 186.043],
    ["M9", 612.080, 175.377],
    ["M9", 612.080, 180.710],
    ["M9", 612.080, 186.043],
    ["M9", 100.080, 200.377],
    ["M9", 100.080, 205.710],
    ["M9", 100.080, 211.043],
    ["M9", 92.080, 200.377],
    ["M9", 92.080, 205.710],
    ["M9", 92.080, 211.043],
    ["M9", 196.080, 200.377],
    ["M9", 196.080, 205.710],
    ["M9", 196.080, 211.043],
    ["M9", 188.080, 200.377],
    ["M9", 188.080, 205.710],
    ["M9", 188.080, 211.043],
    ["M9", 300.080, 200.377],
    ["M9", 300.080, 205.710],
    ["M9", 300.080, 211.043],
    ["M9", 292.080, 200.377],
    ["M9", 292.080, 205.710],
    ["M9", 292.080, 211.043],
    ["M9", 396.080, 200.377],
    ["M9", 396.080, 205.710],
    ["M9", 396.080, 211.043],
    ["M9", 388.080, 200.377],
    ["M9", 388.080, 205.710],
    ["M9", 388.080, 211.043],
    ["M9", 500.080, 200.377],
    ["M9", 500.080, 205.710],
    ["M9", 500.080, 211.043],
    ["M9", 492.080, 200.377],
    ["M9", 492.080, 205.710],
    ["M9", 492.080, 211.043],
    ["M9", 596.080, 200.377],
    ["M9", 596.080, 205.710],
    ["M9", 596.080, 211.043],
    ["M9", 588.080, 200.377],
    ["M9", 588.080, 205.710],
    ["M9", 588.080, 211.043],
    ["M9", 68.080, 225.377],
    ["M9", 68.080, 230.710],
    ["M9", 68.080, 236.043],
    ["M9", 60.080, 225.377],
    ["M9", 60.080, 230.710],
    ["M9", 60.080, 236.043],
    ["M9", 172.080, 225.377],
    ["M9", 172.080, 230.710],
    ["M9", 172.080, 236.043],
    ["M9", 164.080, 225.377],
    ["M9", 164.080, 230.710],
    ["M9", 164.080, 236.043],
    ["M9", 268.080, 225.377],
    ["M9", 268.080, 230.710],
    ["M9", 268.080, 236.043],
    ["M9", 260.080, 225.377],
    ["M9", 260.080, 230.710],
    ["M9", 260.080, 236.043],
    ["M9", 372.080, 225.377],
    ["M9", 372.080, 230.710],
    ["M9", 372.080, 236.043],
    ["M9", 364.080, 225.377],
    ["M9", 364.080, 230.710],
    ["M9", 364.080, 236.043],
    ["M9", 468.080, 225.377],
    ["M9", 468.080, 230.710],
    ["M9", 468.080, 236.043],
    ["M9", 460.080, 225.377],
    ["M9", 460.080, 230.710],
    ["M9", 460.080, 236.043],
    ["M9", 572.080, 225.377],
    ["M9", 572.080, 230.710],
    ["M9", 572.080, 236.043],
    ["M9", 564.080, 225.377],
    ["M9", 564.080, 230.710],
    ["M9", 564.080, 236.043],
    ["M9", 44.080, 250.377],
    ["M9", 44.080, 255.710],
    ["M9", 44.080, 261.043],
    ["M9", 36.080, 250.377],
    ["M9", 36.080, 255.710],
    ["M9", 36.080, 261.043],
    ["M9", 148.080, 250.377],
    ["M9", 148.080, 255.710],
    ["M9", 148.080, 261.043],
    ["M9", 140.080, 250.377],
    ["M9", 140.080, 255.710],
    ["M9", 140.080, 261.043],
    ["M9", 244.080, 250.377],
    ["M9", 244.080, 255.710],
    ["M9", 244.080, 261.043],
    ["M9", 236.080, 250.377],
    ["M9", 236.080, 255.710],
    ["M9", 236.080, 261.043],
    ["M9", 348.080, 250.377],
    ["M9", 348.080, 255.710],
    ["M9", 348.080, 261.043],
    ["M9", 340.080, 250.377],
    ["M9", 340.080, 255.710],
    ["M9", 340.080, 261.043],
    ["M9", 444.080, 250.377],
    ["M9", 444.080, 255.710],
    ["M9", 444.080, 261.043],
    ["M9", 436.080, 250.377],
    ["M9", 436.080, 255.710],
    ["M9", 436.080, 261.043],
    ["M9", 548.080, 250.377],
    ["M9", 548.080, 255.710],
    ["M9", 548.080, 261.043],
    ["M9", 540.080, 250.377],
    ["M9", 540.080, 255.710],
    ["M9", 540.080, 261.043],
    ["M9", 644.080, 250.377],
    ["M9", 644.080, 255.710],
    ["M9", 644.080, 261.043],
    ["M9", 636.080, 250.377],
    ["M9", 636.080, 255.710],
    ["M9", 636.080, 261.043],
    ["M9", 20.080, 275.377],
    ["M9", 20.080, 280.710],
    ["M9", 20.080, 286.043],
    ["M9", 12.080, 275.377],
    ["M9", 12.080, 280.710],
    ["M9", 12.080, 286.043],
    ["M9", 124.080, 275.377],
    ["M9", 124.080, 280.710],
    ["M9", 124.080, 286.043],
    ["M9", 116.080, 275.377],
    ["M9", 116.080, 280.710],
    ["M9", 116.080, 286.043],
    ["M9", 220.080, 275.377],
    ["M9", 220.080, 280.710],
    ["M9", 220.080, 286.043],
    ["M9", 212.080, 275.377],
    ["M9", 212.080, 280.710],
    ["M9", 212.080, 286.043],
    ["M9", 324.080, 275.377],
    ["M9", 324.080, 280.710],
    ["M9", 324.080, 286.043],
    ["M9", 316.080, 275.377],
    ["M9", 316.080, 280.710],
    ["M9", 316.080, 286.043],
    ["M9", 420.080, 275.377],
    ["M9", 420.080, 280.710],
    ["M9", 420.080, 286.043],
    ["M9", 412.080, 275.377],
    ["M9", 412.080, 280.710],
    ["M9", 412.080, 286.043],
    ["M9", 524.080, 275.377],
    ["M9", 524.080, 280.710],
    ["M9", 524.080, 286.043],
    ["M9", 516.080, 275.377],
    ["M9", 516.080, 280.710],
    ["M9", 516.080, 286.043],
    ["M9", 620.080, 275.377],
    ["M9", 620.080, 280.710],
    ["M9", 620.080, 286.043],
    ["M9", 612.080, 275.377],
    ["M9", 612.080, 280.710],
    ["M9", 612.080, 286.043],
    ["M9", 100.080, 300.377],
    ["M9", 100.080, 305.710],
    ["M9", 100.080, 311.043],
    ["M9", 92.080, 300.377],
    ["M9", 92.080, 305.710],
    ["M9", 92.080, 311.043],
    ["M9", 196.080, 300.377],
    ["M9", 196.080, 305.710],
    ["M9", 196.080, 311.043],
    ["M9", 188.080, 300.377],
    ["M9", 188.080, 305.710],
    ["M9", 188.080, 311.043],
    ["M9", 300.080, 300.377],
    ["M9", 300.080, 305.710],
    ["M9", 300.080, 311.043],
    ["M9", 292.080, 300.377],
    ["M9", 292.080, 305.710],
    ["M9", 292.080, 311.043],
    ["M9", 396.080, 300.377],
    ["M9", 396.080, 305.710],
    ["M9", 396.080, 311.043],
    ["M9", 388.080, 300.377],
    ["M9", 388.080, 305.710],
    ["M9", 388.080, 311.043],
    ["M9", 500.080, 300.377],
    ["M9", 500.080, 305.710],
    ["M9", 500.080, 311.043],
    ["M9", 492.080, 300.377],
    ["M9", 492.080, 305.710],
    ["M9", 492.080, 311.043],
    ["M9", 596.080, 300.377],
    ["M9", 596.080, 305.710],
    ["M9", 596.080, 311.043],
    ["M9", 588.080, 300.377],
    ["M9", 588.080, 305.710],
    ["M9", 588.080, 311.043],
]

# Lockup latches (DLL, sized by repair) that the scan stitcher puts at each scan output and
# at each change of clock domain in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low so that the next element captures the previous cycle's bit"
