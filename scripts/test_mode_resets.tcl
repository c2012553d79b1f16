# Test-mode reset proof

yosys -import

set netlist $::env(PROOF_NETLIST)
set cell_libs $::env(PROOF_CELL_LIBS)
set macro_libs $::env(PROOF_MACRO_LIBS)
puts "Test-mode resets: netlist $netlist"

# cells with their functions, registers and macros as black boxes
foreach lib $cell_libs {
  read_liberty -ignore_miss_func $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}
blackbox DFF* SDF* DHL* DLL*
read_verilog $netlist
hierarchy -top mpa_top

# The reset and lock gates that the RTL instantiates must be in the netlist
# under their names and as their cells, because the reset crossings' reasons
# rest on their function.
set kept_gates {
  u_reset_gen.u_lock_gate.u_cell                    OA21x2_ASAP7_75t_R
  u_reset_gen.u_request_select.u_cell               OA21x2_ASAP7_75t_R
  u_reset_gen.u_core_sync.u_select.u_cell           OA21x2_ASAP7_75t_R
  u_reset_gen.u_fabric_sync.u_select.u_cell         OA21x2_ASAP7_75t_R
  u_reset_gen.u_ref_sync.u_select.u_cell            OA21x2_ASAP7_75t_R
  g_column_reset[0].u_stage.u_select.u_cell         OA21x2_ASAP7_75t_R
  g_column_reset[1].u_stage.u_select.u_cell         OA21x2_ASAP7_75t_R
  g_column_reset[2].u_stage.u_select.u_cell         OA21x2_ASAP7_75t_R
  g_column_reset[3].u_stage.u_select.u_cell         OA21x2_ASAP7_75t_R
}

# list each cell type's instances once
set instances_of [dict create]
foreach type [lsort -unique [dict values $kept_gates]] {
  set type_file [file join $::env(PROOF_WORK) cells_$type.txt]
  tee -q -o $type_file select -list mpa_top/t:$type
  set type_channel [open $type_file]
  dict set instances_of $type [split [string trim [read $type_channel]] "\n"]
  close $type_channel
}

# report each kept gate, and fail on any that is missing or of another cell
set missing 0
foreach {name type} $kept_gates {
  if {[lsearch -exact [dict get $instances_of $type] mpa_top/$name] >= 0} {
    puts "Test-mode resets: kept $name $type"
  } else {
    puts "Test-mode resets: missing $name $type"
    incr missing
  }
}
if {$missing > 0} {
  puts "FAIL $missing of [dict size $kept_gates] kept reset and lock gates missing or of another cell"
  exit 1
}
puts "Test-mode resets: all [dict size $kept_gates] kept reset and lock gates present"

# asynchronous pins of registers and the slices' resets
select -set registers mpa_top/t:DFF* mpa_top/t:SDF* mpa_top/t:DHL* mpa_top/t:DLL* %u %u %u
select -set async_cells @registers {%ci1:+[RESETN,SETN]} mpa_top/w:* %i
select -set slice_resets mpa_top/t:mpa_slice {%ci1:+[rst_n]} mpa_top/w:* %i
select -set async_nets @async_cells @slice_resets %u mpa_top/i:* %d
set list_file [file join $::env(PROOF_WORK) async_nets.txt]
tee -q -o $list_file select -list @async_nets
set list_channel [open $list_file]
set count [llength [split [string trim [read $list_channel]] "\n"]]
close $list_channel
puts "Test-mode resets: $count asynchronous pin nets, other than input ports"
if {$count == 0} {
  puts "FAIL no asynchronous pin found"
  exit 1
}

# keep the input ports, make the asynchronous nets the only outputs
select -set other_outputs mpa_top/o:*
delete -port @other_outputs
expose @async_nets
flatten
opt_clean

# In test mode every domain takes its reset straight from its port, so each
# asynchronous pin must be a function of the input ports alone. Two copies
# share their inputs while every register output is free in each copy; the
# miter asserts that the pins agree for all such values.
copy mpa_top mpa_top_free
miter -equiv -make_assert -flatten mpa_top mpa_top_free test_mode_miter
hierarchy -top test_mode_miter
set sat_log [file join $::env(PROOF_WORK) sat.log]
tee -q -o $sat_log sat -prove-asserts -ignore_unknown_cells -set in_test_mode 1 -show-inputs -show-outputs test_mode_miter

# pass only on a finished proof; a model is a counterexample
set sat_channel [open $sat_log]
set sat_text [read $sat_channel]
close $sat_channel
if {[string match "*model found: FAIL*" $sat_text]} {
  puts "FAIL an asynchronous pin depends on a register output in test mode (counterexample in $sat_log)"
  exit 1
}
if {![string match "*no model found: SUCCESS*" $sat_text]} {
  puts "FAIL the proof did not finish (see $sat_log)"
  exit 1
}
puts "PASS every asynchronous pin is a function of the input ports in test mode ($count nets), with the [dict size $kept_gates] kept reset and lock gates"
