# Timing model of one level in one mode at one corner

# The model is written from the level's stand-alone constraints without
# their driving cells: the timer would add the driver's delay to every arc,
# and the integrator's own driver takes that place.
source [file join [file dirname [info script]] handoff_design.tcl]

# Apply the writer's own settings, which make keeps with the tools.
need_file $::env(HANDOFF_WRITER_SETTINGS) "model writer settings"
source $::env(HANDOFF_WRITER_SETTINGS)

# copy the constraints without the driving cells
need_file $::env(HANDOFF_SDC) "constraints"
set source_file [open $::env(HANDOFF_SDC)]
set lines [split [read $source_file] "\n"]
close $source_file
set model_sdc [file join $::env(HANDOFF_WORK) [file tail [file rootname $::env(HANDOFF_OUT)]]_model.sdc]
set model_file [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $model_file $line
}
close $model_file
puts "Hand-off Liberty: $dropped driving cells left out of $model_sdc"

# Read the constraints and write the model. The clock uncertainty is the
# integrator's own margin, so it stays out of the model's checks.
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
if {[worst_slack -max] eq ""} {
  puts "FAIL  no timed path in $mode mode at the $corner corner"
  exit 1
}
write_timing_model -library_name ${level}_${mode}_${corner} -cell_name $level $::env(HANDOFF_OUT)
need_file $::env(HANDOFF_OUT) "timing model"
puts "Hand-off Liberty: wrote $::env(HANDOFF_OUT)"
