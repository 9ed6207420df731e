# Sign-off configuration of the hardened classifier slice
include = "signoff/vbc_slice.limits.toml"
design = "designs/vbc_slice.json"
patience = 4

# build folder; -D level_build=DIR judges another copy of the layout
[vars]
level_build = "build/vbc_slice"

[files]
synth = "$level_build/1_synth.v"
odb = "$level_build/final.odb"
gds = "$level_build/final.gds"

# port budgets, derived from the top's in the specification: every slice
# port meets a register in the spine
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the pixel skid may sit across the spine from a north slice
[[timing.port]]
name = "pix_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/vbc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbc_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vbc_slice_bist.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = "tb/models/fakeram7_256x32.sv"

[[macro]]
name = "fakeram7_256x34"
model = "tb/models/fakeram7_256x34.sv"

# scan chains are stitched in the netlist; the RTL carries the ports tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["warp_flit[143]"]
reason = "the top bit of the flit's control field is reserved and always sent as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates take scan_en as their test enable and its resets are synchronous, so no slice logic reads test_mode"

# power at the full-rate workload; each SRAM macro adds the specification's
# 1.2 mW to the small figures of its Liberty view
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_256x34 = 1.2

# Lockup latches (DLL, sized by repair) that the scan stitcher puts at each scan output and
# at each change of clock domain in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low so that the next element captures the previous cycle's bit"
