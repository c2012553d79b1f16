`verilator_config

// the top's own scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mpa_top.sv" -match "*'scan_in'[3:0]*"

// the first egress station has no station to its west
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mpa_egress_station.sv" -match "*'west_*"

// the slave decodes a 4 KB window and treats SEQ as NONSEQ
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mpa_ahb_slave.sv" -match "*'ahb_haddr'[31:12]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/mpa_ahb_slave.sv" -match "*'ahb_htrans'[0]*"

// the PLL is a black box with ports only
lint_off -rule UNUSEDSIGNAL -file "*rtl/pll/core_pll.sv"
lint_off -rule UNDRIVEN -file "*rtl/pll/core_pll.sv"

// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mpa_pkg.sv"

// the kit's cell models are read only for the clock gate
lint_off -file "*asap7sc7p5t_*"

// the partition and its memories are linted on their own
lint_off -file "*rtl/slice/*"
lint_off -file "*rtl/common/mpa_sram_*"
lint_off -file "*rtl/models/fakeram*"
lint_off -file "*platforms/asap7/verilog/fakeram*"
