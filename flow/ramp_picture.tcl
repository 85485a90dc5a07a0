# Places of the ECO's new cells in the routed revision 2, for its picture

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
read_db $build/final/hapuku_dsp.odb
set block [ord::get_db_block]

set channel [open $build/final/new_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(ramp_eco_|registers\.ramp_(active|unreached))} $name] || [string match ramp_eco_fill* $name]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $channel
