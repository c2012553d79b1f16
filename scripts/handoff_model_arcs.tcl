# Timing that the model writer leaves out: arcs from an output pin

# The standard cells' full adder and half adder carry an arc from their
# carry output CON to their sum output SN. The timer follows it; the model
# writer does not, so a port whose worst path runs through CON into SN gets
# too small a setup constraint or too early a clock-to-output time in the
# written model (14 ps of setup on the slice's evt_credit). This session
# times every port that reaches such an arc twice, in the writer's own
# setting, once as the timer sees it and once with the arcs from output
# pins disabled, as the writer sees it, and writes the difference of each
# figure to a table. scripts/liberty_shift.py then adds it to the model's
# tables. A port that reaches no such arc is not timed, since the two
# sessions see the same paths there.
source [file join [file dirname [info script]] handoff_design.tcl]
set table $::env(HANDOFF_ARCS_TABLE)

# the writer's constraints (the stand-alone SDC without driving cells)
need_file $::env(HANDOFF_SDC) "model constraints"
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Each port's clock, and the clock port that the model refers to: a clock
# made at a port, or one passed on undivided from a port. A port timed
# against a clock made inside the level has no arc in the model.
set port_clock [dict create]
set clock_port [dict create]
set constant_ports {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port $clock
  } elseif {[regexp {^create_clock -name (\S+) -period \S+ .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
    dict set clock_port $clock $port
  } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\] -divide_by 1 } $line -> clock port]} {
    dict set clock_port $clock $port
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend constant_ports $port
  }
}
if {![dict size $port_clock]} {
  puts "FAIL  no port delays found in $::env(HANDOFF_SDC)"
  exit 1
}

# library arcs that start at an output pin, and the design's pins at their ends
set arcs {}
foreach cell [get_lib_cells */*] {
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || $from eq ""} continue
    if {[$from is_bus] || [$from is_bundle]} continue
    if {[get_property -object_type lib_pin $from direction] eq "output"} {
      lappend arcs [list $cell [get_name $from] [get_name [$arc_set to]]]
    }
  }
}
set arc_ends {}
set arc_starts {}
set cells_used 0
foreach arc [lsort -unique $arcs] {
  lassign $arc cell from to
  set instances [get_cells -hierarchical -quiet -filter "ref_name == [get_name $cell]"]
  incr cells_used [llength $instances]
  foreach instance $instances {
    lappend arc_starts [get_pins -of_objects $instance -filter "lib_pin_name == $from"]
    lappend arc_ends [get_pins -of_objects $instance -filter "lib_pin_name == $to"]
  }
}
puts "Model arcs: [llength [lsort -unique $arcs]] library arcs from an output pin, $cells_used cells of the design with one"

# ports whose paths can run through such an arc
set inputs {}
set outputs {}
if {[llength $arc_ends]} {
  foreach start [get_fanin -to $arc_ends -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && [$start is_top_level_port]} {
      lappend inputs [get_full_name $start]
    }
  }
  foreach end [get_fanout -from $arc_starts -endpoints_only -flat] {
    if {[get_property $end direction] eq "output" && [$end is_top_level_port]} {
      lappend outputs [get_full_name $end]
    }
  }
}
set candidates {}
foreach name [lsort -unique [concat $inputs $outputs]] {
  if {$name in $constant_ports || ![dict exists $port_clock $name]} continue
  set clock [dict get $port_clock $name]
  if {![dict exists $clock_port $clock]} {
    puts "Model arcs: $name is timed against $clock, made inside the level, and has no arc in the model"
    continue
  }
  lappend candidates $name
}
puts "Model arcs: [llength $candidates] ports reach such an arc: [join $candidates { }]"

# zero delays at the candidate inputs against their clocks
foreach name $candidates {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks [dict get $port_clock $name]] $port
  }
}

# One figure for each port, quantity and transition at the port: for an
# input the worst setup and hold constraint against any clock check (the
# period less the slack, and the negated slack), for an output the latest
# and earliest arrival.
proc port_figures {names} {
  set figures [dict create]
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      foreach rf {rise fall} {
        foreach {quantity delay} {setup max hold min} {
          set worst {}
          foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check]} continue
            set slack [sta::time_sta_ui [$end slack]]
            if {abs($slack) > 1e10} continue
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          if {$worst ne ""} {
            dict set figures [list $name $quantity $rf] [expr {-$worst}]
          }
        }
      }
    } else {
      set pin [sta::get_port_pin $port]
      foreach rf {rise fall} {
        foreach {quantity property} [list late arrival_max_$rf early arrival_min_$rf] {
          set value [get_property $pin $property]
          if {$value ne "" && abs($value) < 1e20} {
            dict set figures [list $name $quantity $rf] $value
          }
        }
      }
    }
  }
  return $figures
}

set timer [port_figures $candidates]
foreach arc [lsort -unique $arcs] {
  lassign $arc cell from to
  set_disable_timing -from $from -to $to $cell
}
set writer [port_figures $candidates]

# The table: port, quantity, transition at the port, clock port and the
# difference to add to the model, for each figure that differs.
set table_file [open $table w]
set changed 0
dict for {key value} $timer {
  lassign $key name quantity rf
  if {![dict exists $writer $key]} {
    puts "FAIL  $name $quantity $rf is timed only through an arc from an output pin, which the model can't carry"
    exit 1
  }
  set difference [expr {$value - [dict get $writer $key]}]
  if {abs($difference) < 0.005} continue
  set clock_name [dict get $clock_port [dict get $port_clock $name]]
  puts $table_file [format "%s %s %s %s %.4f" $name $quantity $rf $clock_name $difference]
  puts [format "Model arcs: %-24s %-5s %-4s %+8.2f ps" $name $quantity $rf $difference]
  incr changed
}
close $table_file
puts "Model arcs: $changed figures differ, table $table"
exit 0
