# Timing model against the level's own timing

# A sample of the ports is timed twice with zero port delays: once on the
# routed netlist with its parasitics and the model's constraints (the timer
# step), once on the model alone with ideal clocks (the model step). For an
# input the setup and hold constraints are compared for each clock that
# checks it, for an output the latest and earliest clock-to-output times.
# The sample takes every bus's first and last bit and every single-bit port
# but the clocks. A figure that no Liberty arc can carry is listed as not
# comparable, with its reason, and counted.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(COMPARE_STEP)
set table $::env(COMPARE_TABLE)
set sdc_path $::env(HANDOFF_SDC)

proc need_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  no $what: $path"
    exit 1
  }
}

# Read the hand-off constraints as lines, and the clock of each port's
# delays, the clocks that have a port as source and the output loads.
need_file $sdc_path "constraints"
set sdc_file [open $sdc_path]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set port_clock [dict create]
set clock_period [dict create]
set clock_port [dict create]
set generated_source [dict create]
set kept_lines {}
set constant_ports {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port $clock
    continue
  }
  if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
    dict set clock_period $clock $period
    dict set clock_port $clock $port
  } elseif {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
    dict set clock_period $clock $period
  }
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\] -divide_by 1 } $line -> clock port]} {
    dict set generated_source $clock $port
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
    lappend constant_ports $port
  }
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  lappend kept_lines $line
}
puts "Liberty comparison: $level, $mode mode at the $corner corner, [dict size $port_clock] ports with delays in $sdc_path"

# Name each clock as the model knows it: a clock at a port by its own
# name, a clock passed on undivided from a port by that port's clock, and
# one that starts inside the level by none.
set model_clock [dict create]
dict for {clock port} $clock_port {
  dict set model_clock $clock $clock
}
dict for {clock port} $generated_source {
  dict for {master master_port} $clock_port {
    if {$master_port eq $port} {
      dict set model_clock $clock $master
    }
  }
}

# Both steps set a port's zero delay against the clock as the model knows
# it, since a delay against a clock passed on inside the level would start
# after that clock's own latency there.
set model_port_clock [dict map {name clock} $port_clock {
  expr {[dict exists $model_clock $clock] ? [dict get $model_clock $clock] : $clock}
}]

# Return the sample: each bus's first and last bit and every single-bit port.
proc sample_ports {names} {
  set buses [dict create]
  set sample {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend sample $name
    }
  }
  dict for {base indices} $buses {
    set sorted [lsort -integer $indices]
    lappend sample "$base\[[lindex $sorted 0]\]"
    if {[llength $sorted] > 1} {
      lappend sample "$base\[[lindex $sorted end]\]"
    }
  }
  return [lsort $sample]
}

# Set zero delays on the sample against each port's own clock.
proc zero_port_delays {sample port_clock clock_names} {
  foreach name $sample {
    if {![dict exists $port_clock $name]} continue
    set clock [dict get $port_clock $name]
    if {$clock ni $clock_names} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Return the worst path from a port to the checks of a clock as its kind
# (check or path_delay) and its constraint as a model's arc gives it, or
# nothing. With a zero input delay the setup constraint is the period less
# the slack and the hold constraint the negated slack. A path under
# set_max_delay ends at a check too. The path ends are read at once, because
# the timer deletes them at its next search.
proc worst_check {port clock delay} {
  set worst {}
  set worst_slack {}
  foreach end [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set path_delay [$end is_path_delay]
    if {!([$end is_check] || $path_delay)} continue
    set slack [$end slack]
    if {abs($slack) > 1e10 || ($worst_slack ne "" && $slack >= $worst_slack)} continue
    if {$delay eq "max"} {
      set constraint [expr {[get_property $clock period] - [sta::time_sta_ui $slack]}]
    } else {
      set constraint [expr {-[sta::time_sta_ui $slack]}]
    }
    set worst [list [expr {$path_delay ? "path_delay" : "check"}] $constraint]
    set worst_slack $slack
  }
  return $worst
}

# Return an input's setup and hold constraint against one clock. Where the
# constraints bound the path with a maximum or minimum delay, or time no
# hold on it, the quantity reads "excepted" with the reason's key.
proc input_checks {port clock} {
  set result {}
  set setup [worst_check $port $clock max]
  set hold [worst_check $port $clock min]
  if {[llength $setup]} {
    lappend result setup [expr {[lindex $setup 0] eq "check" ? [lindex $setup 1] : {excepted max_delay}}]
  }
  if {[llength $hold]} {
    lappend result hold [expr {[lindex $hold 0] eq "check" ? [lindex $hold 1] : {excepted min_delay}}]
  } elseif {[llength $setup]} {
    lappend result hold {excepted false_hold}
  }
  return $result
}

# Return an output's latest and earliest clock-to-output time, empty where
# no path reaches it.
proc output_times {port} {
  set pin [sta::get_port_pin $port]
  set late {}
  set early {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {$value ne "" && abs($value) < 1e20} { lappend late $value }
    set value [get_property $pin arrival_min_$edge]
    if {$value ne "" && abs($value) < 1e20} { lappend early $value }
  }
  if {![llength $late] || ![llength $early]} {
    return {}
  }
  return [list late [tcl::mathfunc::max {*}$late] early [tcl::mathfunc::min {*}$early]]
}

# reasons for figures that a Liberty arc can't carry
set reasons [dict create \
  max_delay "bounded by set_max_delay, which a check arc can't carry" \
  min_delay "bounded by set_min_delay, which a check arc can't carry" \
  false_hold "no hold check in the constraints (a false path), which an arc can't carry" \
  inner "timed against a clock that starts inside the level, which no arc can refer to"]

# timer step: the routed netlist, its parasitics and the constraints
# without port delays or driving cells
if {$step eq "timer"} {
  source [file join [file dirname [info script]] handoff_design.tcl]
  set timer_sdc [file rootname $table]_timer.sdc
  set timer_file [open $timer_sdc w]
  puts $timer_file [join $kept_lines "\n"]
  close $timer_file
  read_sdc $timer_sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # sample the ports, the clocks' own ports left out
  set clock_ports [dict values $clock_port]
  set names [lmap port [get_ports *] {get_full_name $port}]
  set sample {}
  set inner_clock {}
  foreach name [sample_ports $names] {
    if {$name in $constant_ports} {
      puts "Liberty comparison: $name is held constant in this mode and left out"
    } elseif {[dict exists $port_clock $name] && ![dict exists $model_clock [dict get $port_clock $name]]} {
      lappend inner_clock $name
    } elseif {$name ni $clock_ports} {
      lappend sample $name
    }
  }
  if {[llength $inner_clock]} {
    puts "Liberty comparison: [llength $inner_clock] sampled ports are timed against a clock made inside the level: [join $inner_clock { }]"
  }
  zero_port_delays $sample $model_port_clock [lmap clock [all_clocks] {get_name $clock}]

  # One line a port, quantity and clock. Where several clocks stand for one
  # clock of the model, the worst figure is kept, and an exception on any of
  # them makes the quantity not comparable.
  set table_file [open $table w]
  foreach name $inner_clock {
    puts $table_file "$name inner [dict get $port_clock $name]"
  }
  foreach name $sample {
    if {![dict exists $port_clock $name]} {
      puts $table_file "$name none"
      continue
    }
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} {
      set values [output_times $port]
      if {![llength $values]} {
        puts $table_file "$name none"
      }
      dict for {quantity value} $values {
        puts $table_file [format "%s %s %s %.4f" $name $quantity [dict get $port_clock $name] $value]
      }
      continue
    }
    set figures [dict create]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      dict for {quantity value} [input_checks $port $clock] {
        if {![dict exists $model_clock $clock_name]} {
          set value {excepted inner}
          set target $clock_name
        } else {
          set target [dict get $model_clock $clock_name]
        }
        set key [list $quantity $target]
        if {[dict exists $figures $key]} {
          set known [dict get $figures $key]
          if {[lindex $known 0] eq "excepted" || ([lindex $value 0] ne "excepted" && $known >= $value)} {
            continue
          }
        }
        dict set figures $key $value
      }
    }
    if {![dict size $figures]} {
      puts $table_file "$name none"
    }
    dict for {key value} $figures {
      if {[lindex $value 0] eq "excepted"} {
        puts $table_file "$name [lindex $key 0] [lindex $key 1] excepted [lindex $value 1]"
      } else {
        puts $table_file [format "%s %s %s %.4f" $name [lindex $key 0] [lindex $key 1] $value]
      }
    }
  }
  close $table_file
  puts "Liberty comparison: [llength $sample] ports timed, table $table"
  exit 0
}

# model step: the timing model in a wrapper with the netlist's ports, ideal
# clocks and the same loads
need_file $::env(HANDOFF_MODEL) "timing model"
need_file $::env(HANDOFF_NETLIST) "netlist"
need_file $table "table of the timer step"
read_liberty $::env(HANDOFF_MODEL)

# copy the port declarations of the level's netlist into the wrapper
set netlist_file [open $::env(HANDOFF_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $netlist]
set port_names {}
set wrapper_lines {}
set connections {}
foreach {whole direction range name} $declarations {
  lappend port_names $name
  lappend wrapper_lines "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
if {![llength $port_names]} {
  puts "FAIL  no port declarations found in $::env(HANDOFF_NETLIST)"
  exit 1
}
set wrapper [file rootname $table]_model.v
set wrapper_file [open $wrapper w]
puts $wrapper_file "module ${level}_model ([join $port_names {, }]);"
puts $wrapper_file [join $wrapper_lines "\n"]
puts $wrapper_file "  $level u_model ([join $connections {, }]);"
puts $wrapper_file "endmodule"
close $wrapper_file
read_verilog $wrapper
link_design ${level}_model

# Clocks at their ports, propagated, so that the model's clock tree arcs
# give the latency to its registers, and the loads of the constraints.
dict for {clock port} $clock_port {
  create_clock -name $clock -period [dict get $clock_period $clock] [get_ports $port]
}
set_propagated_clock [all_clocks]
foreach line $kept_lines {
  if {[string match "set_load *" $line]} {
    eval $line
  }
}

# The level's global derates apply to the model's delays, as they do where
# the model is instantiated; its SRAM derates are inside the model.
foreach line $kept_lines {
  if {[regexp {^set_timing_derate -(early|late) \S+$} $line]} {
    puts "Liberty comparison: model read with $line"
    eval $line
  }
}

# read the timer's figures
set timer_values [dict create]
set not_comparable {}
set inner_ports {}
set sample {}
set table_file [open $table]
foreach line [split [string trim [read $table_file]] "\n"] {
  set name [lindex $line 0]
  if {[lindex $line 1] eq "inner"} {
    lappend inner_ports [list $name [lindex $line 2]]
    continue
  }
  if {$name ni $sample} { lappend sample $name }
  if {[lindex $line 1] eq "none"} continue
  set key [list [lindex $line 1] [lindex $line 2]]
  if {[lindex $line 3] eq "excepted"} {
    lappend not_comparable [list $name {*}$key [lindex $line 4]]
  }
  dict set timer_values $name $key [lindex $line 3]
}
close $table_file
zero_port_delays $sample $model_port_clock [lmap clock [all_clocks] {get_name $clock}]

# Time the same ports on the model, an input against each clock.
proc model_values {name port_clock} {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} {
    set values {}
    dict for {quantity value} [output_times $port] {
      lappend values [list $quantity [dict get $port_clock $name]] $value
    }
    return $values
  }
  set values {}
  foreach clock [all_clocks] {
    dict for {quantity value} [input_checks $port $clock] {
      lappend values [list $quantity [get_name $clock]] $value
    }
  }
  return $values
}

# Compare within 2% of the timer's figure. Below 50 ps the tolerance stays
# at 1 ps, so a hold constraint near zero is not held to a fraction of a ps.
set compared 0
set failed 0
set no_path {}
set widest_percent {}
set widest_ps {}
foreach name $sample {
  set model [model_values $name $port_clock]
  set timer_has [dict exists $timer_values $name]
  if {!$timer_has && ![dict size $model]} {
    lappend no_path $name
    continue
  }
  set timer [expr {$timer_has ? [dict get $timer_values $name] : {}}]
  foreach key [lsort -unique [concat [dict keys $timer] [dict keys $model]]] {
    lassign $key quantity clock
    set label [format "%-28s %-5s %-10s" $name $quantity $clock]
    if {[dict exists $timer $key] && [lindex [dict get $timer $key] 0] eq "excepted"} {
      continue
    }
    if {![dict exists $timer $key] || ![dict exists $model $key]} {
      puts "  $label FAIL  timed in [expr {[dict exists $timer $key] ? {the netlist} : {the model}}] only"
      incr failed
      continue
    }
    set timer_value [dict get $timer $key]
    set model_value [dict get $model $key]
    if {[lindex $model_value 0] eq "excepted"} {
      puts "  $label FAIL  timed in the netlist only"
      incr failed
      continue
    }
    set gap [expr {$model_value - $timer_value}]
    set allowed [expr {max(0.02 * abs($timer_value), 1.0)}]
    set verdict [expr {abs($gap) <= $allowed ? "pass" : "FAIL"}]
    set percent [expr {abs($timer_value) > 0 ? 100.0 * $gap / abs($timer_value) : 0}]
    puts [format "  %s timer %9.2f ps  model %9.2f ps  gap %7.2f ps (%5.2f%%)  %s" \
      $label $timer_value $model_value $gap $percent $verdict]

    # keep the widest gap of each band
    set where "$name $quantity $clock"
    if {abs($timer_value) > 50.0} {
      if {$widest_percent eq "" || abs($percent) > abs([lindex $widest_percent 0])} {
        set widest_percent [list $percent $where]
      }
    } elseif {$widest_ps eq "" || abs($gap) > abs([lindex $widest_ps 0])} {
      set widest_ps [list $gap $where]
    }
    incr compared
    if {$verdict ne "pass"} {
      incr failed
    }
  }
}

# List what the model can't carry, each with its reason.
foreach entry $not_comparable {
  lassign $entry name quantity clock reason
  puts [format "  %-28s %-5s %-10s not comparable: %s" $name $quantity $clock [dict get $reasons $reason]]
}
foreach entry $inner_ports {
  lassign $entry name clock
  puts [format "  %-28s %-5s %-10s not comparable: %s" $name all $clock [dict get $reasons inner]]
}
if {[llength $no_path]} {
  puts "Liberty comparison: no path in the netlist nor the model for [llength $no_path] sampled ports: [join $no_path { }]"
}
puts "Liberty comparison: $compared arcs compared, $failed failed, [llength $not_comparable] figures and [llength $inner_ports] ports not comparable, [llength $no_path] ports without a path"
set above [expr {$widest_percent eq "" ? "no arc" : [format "%+.2f%% (%s)" {*}$widest_percent]}]
set below [expr {$widest_ps eq "" ? "no arc" : [format "%+.2f ps (%s)" {*}$widest_ps]}]
puts "Liberty comparison: widest gap above 50 ps $above, at or below 50 ps $below"
if {$failed || !$compared} {
  puts "FAIL  the $mode $corner model of $level differs from its timing"
  exit 1
}
puts "PASS  the $mode $corner model of $level within 2% of its timing, with [expr {[llength $not_comparable] + [llength $inner_ports]}] items not comparable"
exit 0
