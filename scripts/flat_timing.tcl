# Flat timing of both levels

# Setup and hold of the whole chip, the top and its eight slices timed cell
# by cell with their extracted parasitics, in one mode at one corner. Any
# negative slack or unconstrained endpoint fails.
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

# Shift mode times every lockup latch of a chain that changes clock: the
# hop into its D from the run before it, and the hop out of its Q into the
# next run. Each needs a clock check for setup and for hold, and a path that
# is only bounded by a maximum delay, or not timed, fails.
set hop_failures 0
if {$mode eq "shift"} {
  set latches [lsort [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]]
  puts "Lockup hops: [llength $latches] latches"
  if {[llength $latches] == 0} {
    puts "FAIL  no lockup latch found in shift mode"
    set hop_failures 1
  }
  foreach latch $latches {
    foreach {hop pin_option pin} [list in -to $latch/D out -through $latch/Q] {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $pin_option [get_pins $pin] -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          puts "FAIL  $latch $hop hop: no $check check"
          incr hop_failures
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        puts [format "Lockup hop: %s %s %s %.1f ps, %s to %s" $latch $hop $check $slack \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {[$end is_path_delay] || (![$end is_check] && ![$end is_latch_check])} {
          puts "FAIL  $latch $hop hop: $check is bounded by a path delay, not by its clock"
          incr hop_failures
        } elseif {$slack < 0} {
          incr hop_failures
        }
      }
    }
  }
}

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
if {$open_ends > 0} {
  puts "FAIL  $open_ends unconstrained endpoints in $mode mode at the $corner corner"
  set failed 1
}
if {$hop_failures > 0} {
  puts "FAIL  $hop_failures lockup hop checks missing or negative in $mode mode at the $corner corner"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS  flat timing in $mode mode at the $corner corner"
exit 0
