# Supply feed points for the IR-drop analysis
#
# The chip feeds the block where its TopMetal2 rails cross our TopMetal1
# straps. The specification assumes rails that run west to east, VDD and VSS
# alternating, each net every 201.6 um, the first VDD rail 50.4 um above the
# core's bottom edge. This prints the crossings as the [power] sources of the
# sign-off configuration.

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/pdn/hapuku_dsp.odb"}]
set rail_pitch 201.6
set first_rail 50.4

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

foreach net_name {VDD VSS} offset [list 0.0 [expr {$rail_pitch / 2}]] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] < [$box getDX]} {
        continue
      }
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] == 0} {
    puts stderr "no TopMetal1 straps on $net_name"
    exit 1
  }
  set points {}
  for {set y [expr {$core_bottom + $first_rail + $offset}]} {$y < $core_top} {set y [expr {$y + $rail_pitch}]} {
    foreach x $straps {
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
