# Soft blockage in strip A's lower channel
#
# Strip A stands flush with the west core edge, so its lower channel opens only
# to the east, and every net of the cells inside leaves through that mouth. In
# the final revision the placer filled the channel with gain, target and step
# registers, and global routing found 104 gcells over capacity there after the
# tree (run 114). The middle of the channel gets a soft blockage, which only
# global placement honours. The 20 um in front of each SRAM's pins stay open
# for the read registers, the pin drivers, ties and hold cells. Sourced by
# place.tcl before global placement.

set pin_band 20.0

# strip A's SRAMs are flush with the core's west edge
set core_box [$block getCoreArea]
set strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [$core_box xMin]} {
    lappend strip [list [[$inst getBBox] yMin] $inst]
  }
}
set strip [lsort -integer -index 0 $strip]

# the lowest pair faces the lower channel
set lower [[lindex $strip 0 1] getBBox]
set upper [[lindex $strip 1 1] getBBox]
set band [ord::microns_to_dbu $pin_band]
set blockage [odb::dbBlockage_create $block [$core_box xMin] [expr {[$lower yMax] + $band}] \
  [$lower xMax] [expr {[$upper yMin] - $band}]]
$blockage setSoft
set box [$blockage getBBox]
puts [format "channel blockage (%.2f %.2f) (%.2f %.2f)" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
