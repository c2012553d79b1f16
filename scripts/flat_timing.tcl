# Flat timing of both levels

# Setup and hold of the whole chip, the top and its eight slices timed cell
# by cell with their extracted parasitics, in one mode at one corner. Any
# negative slack fails.
source [file join [file dirname [info script]] flat_design.tcl]

# every end constrained
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set open_ends 0
regexp {(\d+) unconstrained endpoints} $unconstrained -> open_ends
puts "Flat timing: $open_ends unconstrained endpoints"

# worst slack and total negative slack, setup and hold
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
if {$setup_worst eq "" || $hold_worst eq ""} {
  puts "FAIL  no timed path in $mode mode at the $corner corner"
  exit 1
}
puts [format "Flat timing: %s %s setup worst %.1f ps, total %.1f ps" $mode $corner $setup_worst $setup_total]
puts [format "Flat timing: %s %s hold worst %.1f ps, total %.1f ps" $mode $corner $hold_worst $hold_total]

# the worst paths, each end once, and every failing end up to a hundred
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -slack_max 0
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -slack_max 0
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# verdict
set failed 0
if {$setup_worst < 0} {
  puts [format "FAIL  setup misses by %.1f ps in %s mode at the %s corner" [expr {-$setup_worst}] $mode $corner]
  set failed 1
}
if {$hold_worst < 0} {
  puts [format "FAIL  hold misses by %.1f ps in %s mode at the %s corner" [expr {-$hold_worst}] $mode $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS  flat timing in $mode mode at the $corner corner"
exit 0
