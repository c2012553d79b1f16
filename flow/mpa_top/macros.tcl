# mpa_top partition and PLL placement

# core outline
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $microns}]
set core_right [expr {double([$core xMax]) / $microns}]
set core_bottom [expr {double([$core yMin]) / $microns}]
set core_top [expr {double([$core yMax]) / $microns}]
set centre [expr {($core_left + $core_right) / 2}]

# Return the instances of one master, sorted by name.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# find the slices and the PLL
set slices [instances_of mpa_slice]
set plls [instances_of core_pll]
if {[llength $slices] != 8 || [llength $plls] != 1} {
  utl::error FLW 920 "expected 8 slices and 1 PLL, found [llength $slices] and [llength $plls]"
}
set pll [lindex $plls 0]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $microns}]
set slice_height [expr {double([$slice_master getHeight]) / $microns}]
set pll_width [expr {double([[$pll getMaster] getWidth]) / $microns}]

# Channels are 9.9 um, so that putting the pins on their tracks keeps them
# within 10 um; the PLL gap leaves the halo on both sides of the PLL.
set channel 9.9
set pll_halo 8.0
set pll_gap [expr {$pll_width + 2 * $pll_halo + 0.2}]
set spine [expr {$core_top - $core_bottom - 2 * $slice_height}]
puts [format "Slices %.2f x %.2f um, spine %.2f um high, PLL gap %.2f um" $slice_width $slice_height $spine $pll_gap]

# Place a slice with its west edge at x and return its placed west and east
# edges, which place_macro may shift a little to put the pins on their tracks.
proc place_slice {inst x y orientation} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $microns}] [expr {double([$box xMax]) / $microns}]
}

# Two rows of four slices face the horizontal spine.
# north row, u_slice0 to u_slice3 west to east, outward from the centre channel
lassign $slices north0 north1 north2 north3 south0 south1 south2 south3
set north_y [expr {$core_top - $slice_height}]
lassign [place_slice $north1 [expr {$centre - $channel / 2 - $slice_width}] $north_y R0] west east
place_slice $north0 [expr {$west - $channel - $slice_width}] $north_y R0
lassign [place_slice $north2 [expr {$east + $channel}] $north_y R0] west east
place_slice $north3 [expr {$east + $channel}] $north_y R0

# The south row is mirrored about the x axis, so that its spine edges face
# north: u_slice4 and u_slice5, the PLL gap, u_slice6 and u_slice7.
lassign [place_slice $south1 [expr {$centre - $pll_gap / 2 - $slice_width}] $core_bottom MX] west east
place_slice $south0 [expr {$west - $channel - $slice_width}] $core_bottom MX
lassign [place_slice $south2 [expr {$centre + $pll_gap / 2}] $core_bottom MX] west east
place_slice $south3 [expr {$east + $channel}] $core_bottom MX

# PLL on the south edge, centred in its gap
set pll_left [expr {$centre - $pll_width / 2}]
place_macro -macro_name [$pll getName] -orientation R0 -location [list $pll_left $core_bottom]

# Keep cells out of the PLL's halo: block placement there, and cut the rows
# under it, so that no tap lands there either.
set box [$pll getBBox]
set halo [expr {round($pll_halo * $microns)}]
set keepout_left [expr {[$box xMin] - $halo}]
set keepout_right [expr {[$box xMax] + $halo}]
set keepout_top [expr {[$box yMax] + $halo}]
odb::dbBlockage_create $block $keepout_left [$box yMin] $keepout_right $keepout_top
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $keepout_top || [$row_box xMax] <= $keepout_left || [$row_box xMin] >= $keepout_right} continue
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  set site_count [$row getSiteCount]
  set orient [$row getOrient]
  set name [$row getName]
  set west_sites [expr {($keepout_left - $row_x) / $site_width}]
  set east_first [expr {($keepout_right - $row_x + $site_width - 1) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_first < $site_count} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_first * $site_width}] $row_y $orient \
      HORIZONTAL [expr {$site_count - $east_first}] $site_width
  }
}

# Keep every signal layer off the PLL, and the supply mesh on M8 and M9 too:
# only the PLL's own AVDD and AVSS straps cross it.
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# fix and report
foreach inst [concat $slices $plls] {
  $inst setPlacementStatus FIRM
  set inst_box [$inst getBBox]
  puts [format "  %-10s %-3s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$inst_box xMin]) / $microns}] [expr {double([$inst_box yMin]) / $microns}] \
    [expr {double([$inst_box xMax]) / $microns}] [expr {double([$inst_box yMax]) / $microns}]]
}
