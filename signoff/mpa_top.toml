# mpa_top sign-off configuration

include = ["signoff/mpa_top.limits.toml", "signoff/mpa_top_bumps.toml"]
design = "design.json"
patience = 4

# where the slice's views come from: its layout and abstract from the flow,
# its timing from the views written on the slice's sign-off run's parasitics
# (make signoff-views-slice); CI points both at its placed slice
[vars]
slice_views = "build/flow/mpa_slice/views"
slice_libs = "build/flow/mpa_slice/signoff_views"

[files]
synth = "build/flow/synth/mpa_top/mpa_top.v"
def = "build/mpa_top/final/mpa_top.def"
gds = "build/mpa_top/final/mpa_top.gds"

# Each slice counts with the power of its own run on the sustained workload
# (20.44 mW at TT, recorded for mpa_slice in runs/signoff.csv). Stated here so
# that a run of the top's power alone counts it too; the slice's own record
# check fails if its power moves more than 2% from this.
[power]
macro_mw.mpa_slice = 20.438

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
lib = { slow = "$slice_libs/mpa_slice_slow.lib", typical = "$slice_libs/mpa_slice_typical.lib", fast = "$slice_libs/mpa_slice_fast.lib" }

# The PLL's committed views against a fresh run of their generator (make pll-views)
[[rebuilt]]
committed = "views/core_pll.lef"
built = "build/pll_views/core_pll.lef"

[[rebuilt]]
committed = "views/core_pll_*.lib"
built = "build/pll_views/core_pll_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the top's scan chain 3 changes clock between its core, fabric and reference runs, and a lockup latch, open while the launching clock is low, holds each bit for half a shift period at each change"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register window is 4 KiB and the fabric's decoder selects it with HSEL, so the upper address bits carry nothing for the slave"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 1 alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY, and the slave treats NONSEQ and SEQ alike"

# crossings in shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n", "ref_rst_n"]
reason = "In shift mode every reset passes from its port to the registers' clears through the kept OA21x2 reset selections, where test_mode holds the term of the synchroniser high, so the clears follow the ports alone. The fabric reset reaches the core and reference domains only at the first stages of the crossings' fabric reset synchronisers, whose scan multiplexers take the chain. The ports are held high while the chains only shift, so no reset is released during a shift, and they are changed only with the scan clocks stopped."

# crossings in every mode
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_port.slices_ready", "u_pll_ctrl.busy", "u_pll_ctrl.core_hold", "u_pll_ctrl.lock_qualified", "u_reg_block.u_core_dest.acknowledge", "u_reg_block.u_core_dest.armed", "u_reg_block.u_core_source.request", "u_reg_block.u_ref_dest.acknowledge", "u_reg_block.u_ref_dest.armed", "u_reg_block.u_ref_source.request"]
reason = "status bits, the controller's hold request and the handshake levels each enter a two-flop synchroniser of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_reset_gen.u_core_crossing_sync.*", "u_reset_gen.u_ref_crossing_sync.*"]
reason = "the fabric reset port is read as a level through a two-flop synchroniser in the core and in the reference domain, which clears the answering side of each register crossing on that domain's clock edges"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_reg_block.u_status_sync.sync_stage1"]
reason = "the reference reset port is read as a status bit through the fabric domain's status synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.u_core_source.request_payload", "u_reg_block.u_ref_source.request_payload", "u_reg_block.u_core_dest.acknowledge_payload", "u_reg_block.u_ref_dest.acknowledge_payload"]
reason = "handshake payloads are held while their request or acknowledge is up, and the receiving side loads them only on the synchronised request or acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "u_pll.lock", "u_pll_ctrl.applied_bypass", "u_pll_ctrl.core_enable"]
to = ["g_column*", "u_ingress_port.*", "u_egress_port.*", "u_event_merge.*", "u_slice*"]
reason = "Each column's reset is the kept OA21x2 of its reset stage, the raw core reset request AND (the stage register OR test_mode). Outside test mode the request asserts it at once, and only the stage register releases it, one edge after the core reset synchroniser, when the request has been high for three edges. Each edge of the gate thus follows one input and cannot glitch. The stage register's clear is released while its D input, the synchroniser's output, is still low, so the release cannot be caught mid-edge. The column's registers and slices see only the gate's output."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "ref_rst_n", "u_pll.lock", "u_pll_ctrl.applied_bypass", "u_pll_ctrl.core_enable"]
to = ["u_reset_gen.*"]
reason = "the raw resets and the core reset request enter the reset synchronisers, which assert at once and release on the second edge, and clear the two-flop synchronisers of the hold request and of the fabric reset, whose first stages take their own foreign signals"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "ref_rst_n", "u_pll.lock", "u_pll_ctrl.applied_bypass", "u_pll_ctrl.core_enable"]
to = ["u_reg_block.*", "u_pll_ctrl.*"]
reason = "Each domain's reset is the kept OA21x2 of its reset synchroniser, the raw reset request AND (the second stage OR test_mode). Outside test mode the raw request asserts it at once, and only the second stage releases it, two edges after the request rose, so each edge of the gate follows one input and cannot glitch. The core request is a kept OA21x2, core_rst_n AND (the lock gate OR test_mode), behind the kept OA21x2 lock gate, (raw lock OR applied bypass) AND core enable, whose inputs come from the PLL and straight from the controller's registers. The controller changes the bypass only while the core enable is low, so no change of the bypass can pulse the request low while the core runs. A short high pulse while the core is held in reset (the raw lock falling as the enable rises) reaches only the clears of synchronisers and stages whose last register is low, and their gates hold the resets low. The answering side of each register crossing is on the reset of its own domain, as is the responder that it enables, so such a reset clears both together."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_reg_block.u_ahb.*", "u_reg_block.u_core_source.*", "u_reg_block.u_ref_source.*", "u_reg_block.u_status_sync.*"]
reason = "The fabric reset reaches the clears of the fabric domain's registers alone, through the kept OA21x2 of its reset synchroniser, fabric_rst_n AND (the second stage OR test_mode), which the port asserts at once and the second stage releases two fabric edges after the port rose, so each edge of the gate follows one input and cannot glitch. The answering sides of the register crossings take it only through two-flop synchronisers of their own clocks and clear on those clocks' edges, and the responders behind them are not on it."
