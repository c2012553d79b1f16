`verilator_config

// scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_slice.sv" -match "*'scan_*"

// each stage reads only its own fields of the shared records
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/*" -match "*'token'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_state_writeback.sv" -match "*'request_state'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_marker_locator.sv" -match "*'hole_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_marker_locator.sv" -match "*'next_seq'*"

// assertions sample the reset as a disable condition
lint_off -rule SYNCASYNCNET -file "*rtl/slice/mpa_slice.sv" -match "*'rst_n'*"

// packages serve every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/mpa_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/slice/mpa_crc32c_pkg.sv"

// the kit's memory and cell models
lint_off -file "*platforms/asap7/verilog/fakeram*"
lint_off -file "*platforms/asap7/verilog/stdcell/*"

// each verdict carries the fields of both classification stages
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_context_lookup.sv" -match "*'early'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/mpa_context_lookup.sv" -match "*'late'*"

// assertions start once a reset has been seen
lint_off -rule PROCASSINIT -file "*rtl/slice/mpa_crc32c_fold.sv" -match "*'reset_seen'*"
lint_off -rule PROCASSINIT -file "*rtl/slice/mpa_marker_locator.sv" -match "*'reset_seen'*"
