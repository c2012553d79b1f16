# Read-back of a hand-off SDC against the sign-off figures

# A fresh timer session reads the level's hand-off netlist, parasitics and
# constraints (at the top, with the slices' and the PLL's hand-off timing
# views) and must find the worst setup and hold slack of the sign-off run
# in that mode and at that corner within the tolerance.
package require json
source [file join [file dirname [info script]] handoff_design.tcl]
set tolerance_ps $::env(HANDOFF_TOLERANCE_PS)

# sign-off figures of this mode and corner, in ns
need_file $::env(HANDOFF_REPORT) "sign-off report"
set report_file [open $::env(HANDOFF_REPORT)]
set report [json::json2dict [read $report_file]]
close $report_file
if {[dict get $report verdict] ne "PASS"} {
  puts "FAIL  the sign-off report's verdict is [dict get $report verdict], not PASS"
  exit 1
}
set figures [dict get $report figures]
set corner_name [string toupper $corner]
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner_name}_ns
  if {![dict exists $figures $key]} {
    puts "FAIL  the sign-off report has no figure $key"
    exit 1
  }
  set signoff($check) [expr {[dict get $figures $key] * 1000.0}]
}

# The constraints must stand alone: no line may read another file or call
# a procedure that a timer session does not have.
need_file $::env(HANDOFF_SDC) "constraints"
set sdc_file [open $::env(HANDOFF_SDC)]
set number 0
foreach line [split [read $sdc_file] "\n"] {
  incr number
  if {[regexp {^\s*(source|read_sdc|include|load|package)\s} $line]
      || [regexp {(at_mean_arrival|mean_clock_arrival|::env)} $line]} {
    puts "FAIL  $::env(HANDOFF_SDC) line $number needs something outside the file: [string range $line 0 80]"
    exit 1
  }
}
close $sdc_file
read_sdc $::env(HANDOFF_SDC)

# worst slack of each check, against the sign-off figure
set readback(setup) [worst_slack -max]
set readback(hold) [worst_slack -min]
set failed 0
foreach check {setup hold} {
  if {$readback($check) eq ""} {
    puts "FAIL  no timed $check path in $mode mode at the $corner corner"
    exit 1
  }
  set gap [expr {$readback($check) - $signoff($check)}]
  set verdict [expr {abs($gap) <= $tolerance_ps ? "pass" : "FAIL"}]
  puts [format "Read-back: %s %s %s %-5s %9.3f ps, sign-off %9.3f ps, gap %7.3f ps  %s" \
    $level $mode $corner $check $readback($check) $signoff($check) $gap $verdict]
  if {$verdict ne "pass"} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL  read-back of $::env(HANDOFF_SDC) is more than $tolerance_ps ps from the sign-off run"
  exit 1
}
puts "PASS  read-back of $::env(HANDOFF_SDC) within $tolerance_ps ps of the sign-off run"
exit 0
