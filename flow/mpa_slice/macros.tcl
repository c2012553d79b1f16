# mpa_slice macro placement

# core outline
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $microns}]
set core_right [expr {double([$core xMax]) / $microns}]
set core_top [expr {double([$core yMax]) / $microns}]

# Return the instances of one SRAM master, sorted by name.
proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the one instance among insts whose name matches the pattern.
proc sram_named {insts pattern} {
  set found [lsearch -all -inline -glob [lmap inst $insts {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 911 "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# find the SRAMs
set ingress_srams [srams_of fakeram7_64x256]
set context_srams [srams_of fakeram_256x64]
set table_srams [srams_of fakeram_256x128]
if {[llength $ingress_srams] != 2 || [llength $context_srams] != 1 || [llength $table_srams] != 2} {
  utl::error FLW 910 "expected 2 + 1 + 2 SRAMs, found [llength $ingress_srams] + [llength $context_srams] + [llength $table_srams]"
}
set ingress_west [sram_named $ingress_srams *low*]
set ingress_east [sram_named $ingress_srams *high*]
set context [lindex $context_srams 0]
set hole_list [sram_named $table_srams *hole*]
set pending [sram_named $table_srams *pend*]

# Return the width or height of an instance's master in um.
proc master_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc master_height {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The ingress channel between the buffer's two SRAMs is 30 um; the two
# control channels in front of the hole-list and pending SRAMs share the rest.
set ingress_channel 30.0
set used [expr {[master_width $hole_list] + [master_width $context] + [master_width $ingress_west] \
  + $ingress_channel + [master_width $ingress_east] + [master_width $pending]}]
set control_channel [expr {($core_right - $core_left - $used) / 2}]
puts [format "Ingress channel %.2f um, control channels %.2f um each" $ingress_channel $control_channel]
set row_halo $::env(MACRO_ROWS_HALO_X)
if {$control_channel - 2 * $row_halo < 14.0} {
  utl::error FLW 912 [format "control channels of %.2f um leave rows too short for taps" $control_channel]
}

# Place a macro against the far edge. place_macro puts the pins on their
# tracks, which can lift the macro past the core; lower it a track at a time.
proc place_on_far_edge {inst x orientation core_top} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$core_top - [master_height $inst]}]
  for {set try 0} {$try < 10} {incr try} {
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    if {[[$inst getBBox] yMax] <= round($core_top * $microns)} {
      return
    }
    $inst setPlacementStatus PLACED
    set y [expr {$y - 0.048}]
  }
  utl::error FLW 913 "[$inst getName] does not fit under the core's far edge"
}

# Place west to east along the far edge: the hole-list SRAM on the west
# edge, the control channel, the context SRAM back to back with the buffer's
# low half, the ingress channel, the high half, and the pending SRAM on the
# east edge. Pins face the channels, so only R0 and MY are used: the pins are
# on M4 along one upright edge, and M4 can leave them only sideways.
set x $core_left
place_on_far_edge $hole_list $x MY $core_top
set x [expr {$x + [master_width $hole_list] + $control_channel}]

place_on_far_edge $context $x R0 $core_top
set x [expr {$x + [master_width $context]}]

place_on_far_edge $ingress_west $x MY $core_top
set x [expr {$x + [master_width $ingress_west] + $ingress_channel}]

place_on_far_edge $ingress_east $x R0 $core_top

place_on_far_edge $pending [expr {$core_right - [master_width $pending]}] R0 $core_top

# fix and report
foreach inst [list $hole_list $context $ingress_west $ingress_east $pending] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}] \
    [expr {double([$box xMax]) / $microns}] [expr {double([$box yMax]) / $microns}]]
}
