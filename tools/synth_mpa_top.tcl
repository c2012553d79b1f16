# mpa_top synthesis

# Take the package file, the result folder and the slice's and the PLL's slow
# views. Without the views both stay black boxes, to count the top's own cells.
lassign $argv package_file out_dir slice_lib pll_lib
set level mpa_top
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(FLOW_CORES)] ? $::env(FLOW_CORES) : 8}]

# slow-corner cells of the three thresholds, block views last
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set boxed [expr {$slice_lib eq ""}]
if {!$boxed} {
  lappend libraries $slice_lib $pll_lib
}

# Keep scan twins available: DFFHQx4 has none, and the platform bars the rest.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
read_liberty -dont_use $barred {*}$libraries

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ties and port buffers
set_tie_cells -per_port -z_outputs -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the source, so that sign-off pairs them by name.
set_register_policy keep
set_keep_registers

# the resets from the ports, low at the start
set_reset_inputs {core_rst_n fabric_rst_n ref_rst_n}

# sources, packages first; the slice's and the PLL's as boxes when no views are given
set units [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob -nocomplain rtl/top/*.sv]]]
set boxes {}
if {$boxed} {
  lappend units {*}[lsort [glob rtl/slice/*.sv]] rtl/pll/core_pll.sv
  set boxes {-blackbox mpa_slice -blackbox core_pll}
}
set sources [list $package_file]
lappend sources {*}[lsearch -all -inline -glob $units *_pkg.sv]
lappend sources {*}[lsearch -all -inline -not -glob $units *_pkg.sv]
read_rtl -top $level -ignore_assertions {*}$boxes {*}$sources
link_design $level

# Keep the reset and lock gates that the RTL instantiates, cell for cell, so
# that no step folds them into other logic or resizes them.
set kept_cells {}
foreach pattern {*select.u_cell *u_lock_gate.u_cell} {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    if {[get_property $cell ref_name] eq "OA21x2_ASAP7_75t_R"} {
      lappend kept_cells $cell
    }
  }
}
puts "kept reset and lock gates: [llength $kept_cells]"
if {[llength $kept_cells] == 0} {
  error "no reset or lock gate found to keep"
}
set_dont_touch $kept_cells

# constraints, when the PLL has its view
if {!$boxed} {
  read_sdc -read_dir /opt/signoff flow/$level/func.sdc
} else {
  create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
  create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
  create_clock -name ref_clk -period 10000 [get_ports ref_clk]
}

# build
synthesize -effort high -stages $out_dir/stages

# results
write_netlist $out_dir/$level.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
