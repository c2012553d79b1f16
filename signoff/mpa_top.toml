# mpa_top sign-off configuration

include = "signoff/mpa_top.limits.toml"
design = "design.json"
patience = 4

# where the slice's views come from; CI points this at its placed slice
[vars]
slice_views = "build/flow/mpa_slice/views"

[files]
synth = "build/flow/synth/mpa_top/mpa_top.v"
def = "build/mpa_top/final/mpa_top.def"
gds = "build/mpa_top/final/mpa_top.gds"

[[mode]]
name = "func"
sdc = ["flow/mpa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mpa_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["rtl/models/core_pll_model.sv"]

[[macro]]
name = "mpa_slice"
lef = "$slice_views/mpa_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/mpa_slice_slow.lib", typical = "$slice_views/mpa_slice_typical.lib", fast = "$slice_views/mpa_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
