# Sign-off configuration of the top level with eight hardened slices
include = "signoff/vbc_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/vbc_top/1_synth.v"
odb = "build/vbc_top/final.odb"
gds = "build/vbc_top/final.gds"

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
lib = { slow = "build/vbc_slice/vbc_slice_SS.lib", typical = "build/vbc_slice/vbc_slice_TT.lib", fast = "build/vbc_slice/vbc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"
