# mpa_slice sign-off configuration

include = "signoff/mpa_slice.limits.toml"
design = "designs/mpa_slice.json"
patience = 3

[files]
synth = "build/flow/synth/mpa_slice/mpa_slice.v"
def = "build/flow/mpa_slice/results/asap7/mpa_slice/base/6_final.def"
gds = "build/flow/mpa_slice/results/asap7/mpa_slice/base/6_final.gds"

# port budgets of the partition: 0.60 ns outside and 0.40 ns inside the 1.0 ns period
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["in_*", "out_*", "evt_*", "reg_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]

# the ingress bus changes no sooner than the spine registers' clock-to-output
[[timing.port]]
name = ["out_*", "evt_*", "reg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.2, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["out_*", "evt_*", "reg_*", "rst_n", "scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["flow/mpa_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mpa_slice/shift.sdc"]

# ingress-buffer SRAM: the kit ships only a stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# PLL, simulated by its model in the top's bench
[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["rtl/models/core_pll_model.sv"]

# per-beat fields that the slice has no use for
[[allow]]
what = "unread_input"
names = ["in_desc[43]", "in_desc[44]", "in_desc[45]", "in_desc[46]", "in_desc[47]", "in_desc[48]", "in_desc[50]"]
reason = "the slice counts each segment's bytes from the length on its first beat, so the per-beat byte count and last flag are not needed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
