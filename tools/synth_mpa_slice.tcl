# mpa_slice synthesis

# package file and result folder
lassign $argv package_file out_dir
set level mpa_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
file mkdir $out_dir
# threads from SYNTH_THREADS where a shared machine limits them
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# slow-corner cells of the three thresholds, SRAM views last
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach sram {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  lappend libraries $library_dir/$sram.lib
}

# Keep scan twins available: DFFHQx4 has none, and the platform bars the rest.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
read_liberty -dont_use $barred {*}$libraries

# wires and macro outlines
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram_256x64 fakeram_256x128} {
  read_lef -library $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# ties and port buffers
set_tie_cells -per_port -z_outputs -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Keep every register of the source, so that sign-off pairs them by name.
set_register_policy keep
set_keep_registers

# the reset from the spine, low at the start
set_reset_inputs rst_n

# sources, packages first
set units [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob -nocomplain rtl/slice/*.sv]]]
set sources [list $package_file]
lappend sources {*}[lsearch -all -inline -glob $units *_pkg.sv]
lappend sources {*}[lsearch -all -inline -not -glob $units *_pkg.sv]
read_rtl -top $level -ignore_assertions {*}$sources
link_design $level

# constraints
read_sdc -read_dir /opt/signoff flow/$level/func.sdc

# Gate the clocks of register groups of 8 bits or more that share an enable,
# in place of a hold multiplexer on each bit. The platform bars the gate for
# the flow's own steps; it is named here. Its test enable is tied low until
# scan joins it to scan_en.
set_dont_use -unless_named ICGx1_ASAP7_75t_R
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64

# build
synthesize -effort high -stages $out_dir/stages

# results
write_netlist $out_dir/$level.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
