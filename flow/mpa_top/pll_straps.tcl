# mpa_top PLL supply straps

# The grid generator lays no strap of a macro grid over the macro's own pin
# straps, and the power analysis counts a pin as no wire. Cover each of the
# PLL's M9 AVDD and AVSS pin straps with a strap of its net, so that the bump
# pairs over the PLL land on wire.
set block [ord::get_db_block]
set pll [$block findInst u_pll]
set transform [$pll getTransform]
set added 0
foreach net_name {AVDD AVSS} {
  set net [$block findNet $net_name]
  set wires [$net getSWires]
  set wire [expr {[llength $wires] > 0 ? [lindex $wires 0] : [odb::dbSWire_create $net ROUTED]}]
  foreach mpin [[[$pll getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M9"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      incr added
    }
  }
}
if {$added != 4} {
  utl::error FLW 930 "PLL supply straps: $added M9 straps laid, 4 expected"
}
puts "PLL supply straps: $added M9 straps over the AVDD and AVSS pins"
