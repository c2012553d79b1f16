# Scan flop swap

# Swap each plain flop for its scan twin, give each flop with an asynchronous
# reset a scan multiplexer, and put the clock gates' test enables on the scan
# enable. The chains are stitched after the first global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "no net $::env(SCAN_ENABLE_PORT)"
}

# Return the library cell of the given name.
proc master_named {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "no cell $name"
  }
  return $master
}

# Connect a pin of an instance to a net.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 922 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Put an instance of another master in place of inst, under the same name
# and on the same nets. Pins that the new master lacks must be unconnected.
proc replace_instance {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_replaced"
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    connect_pin $twin $pin $net
  }
  odb::dbInst_destroy $inst
  return $twin
}

# Return the instances whose master name matches the pattern.
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Return the driving pin of a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# plain flops to scan flops
set swapped 0
foreach flop [instances_of DFFHQNx*_ASAP7_75t_*] {
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} [[$flop getMaster] getName] -> drive vt
  set twin [replace_instance $flop [master_named SDFHx${drive}_ASAP7_75t_$vt]]
  connect_pin $twin SE $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# No scan flop has an asynchronous reset. Each flop with one gets a
# multiplexer in front of D instead, and keeps its reset; the tester holds
# the reset off while it shifts.
set reset_flops [instances_of DFFASRHQNx*]
if {[llength $reset_flops] > 0} {
  set scan_enable_low [odb::dbNet_create $block scan_enable_low]
  set inverter [odb::dbInst_create $block [master_named $::env(SCAN_INVERTER_CELL)] scan_enable_invert]
  connect_pin $inverter A $scan_enable
  connect_pin $inverter Y $scan_enable_low
}
set muxed 0
foreach flop $reset_flops {
  set data [[$flop findITerm D] getNet]
  set mux_name "scan_mux_$muxed"
  set mux [odb::dbInst_create $block [master_named $::env(SCAN_MUX_CELL)] $mux_name]
  set mux_out [odb::dbNet_create $block "${mux_name}_out"]
  [$flop findITerm D] disconnect
  connect_pin $mux A1 $data
  connect_pin $mux A2 $scan_enable_low
  connect_pin $mux B2 $scan_enable
  connect_pin $mux Y $mux_out
  connect_pin $flop D $mux_out
  incr muxed
}
puts "Scan: $muxed flops with an asynchronous reset get a scan multiplexer"

# Clock gates: the test enable comes from the scan enable in place of a tie.
set gates 0
foreach gate [instances_of ICG*] {
  set test_enable [$gate findITerm SE]
  set old [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old ne "NULL" && [$old getITermCount] == 1} {
    set tie [net_driver $old]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old
  }
}
puts "Scan: $gates clock gates enabled by the scan enable"

# The scan outputs lose their ties; the stitch drives them.
foreach port [$block getBTerms] {
  if {![string match "$::env(SCAN_OUT_PORT)\\\[*" [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set tie [net_driver $net]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$tie getInst]
  }
}

# Report ties that the swap left driving nothing.
foreach inst [instances_of TIE*] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      utl::warn FLW 923 "tie [$inst getName] drives nothing"
    }
  }
}
