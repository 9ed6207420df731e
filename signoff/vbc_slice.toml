# Sign-off configuration of the hardened classifier slice
include = "signoff/vbc_slice.limits.toml"
design = "designs/vbc_slice.json"
patience = 4

[files]
synth = "build/vbc_slice/1_synth.v"
odb = "build/vbc_slice/final.odb"
gds = "build/vbc_slice/final.gds"

# port budgets, derived from the top's in the specification: the pixel
# stream crosses the south row on top wiring without a register, and every
# other port meets a register in the spine
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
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

[[macro]]
name = "fakeram7_256x34"

# scan chains are stitched in the netlist; the RTL carries the ports tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
