# Sign-off configuration of the top level with eight hardened slices
include = "signoff/vbc_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/vbc_top/1_synth.v"
odb = "build/vbc_top/final.odb"
gds = "build/vbc_top/final.gds"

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

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "vbc_slice"
lef = "build/vbc_slice/vbc_slice.lef"
gds = "build/vbc_slice/final.gds"
lib = { slow = "build/vbc_slice/vbc_slice_slow.lib", typical = "build/vbc_slice/vbc_slice_typical.lib", fast = "build/vbc_slice/vbc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
