# deliberate test bug: a copy of a routed database with one SRAM moved by a
# site or two pins swapped, for the frozen check

set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/crossfade/final/hapuku_dsp.odb"}]
set damaged [expr {[info exists ::env(DAMAGED_DB)] ? $::env(DAMAGED_DB) : $source}]
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "sram"}]

read_db $source
set block [ord::get_db_block]

switch $damage {
  sram {
    set name [expr {[info exists ::env(SRAM)] ? $::env(SRAM) : "tables.tables\\\[5\\\].ram.sram"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 90 "no instance $name"
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setPlacementStatus $status
    puts "moved $name by [ord::dbu_to_microns $site_width] um to the east"
  }
  pins {
    set names [expr {[info exists ::env(PINS)] ? $::env(PINS) : "ring_in_data\[0\] ring_in_data\[1\]"}]
    set shapes {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 91 "no pin $name"
      }
      set boxes {}
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
      }
      lappend shapes $bterm $boxes
    }
    lassign $shapes first first_boxes second second_boxes
    foreach {bterm boxes} [list $first $second_boxes $second $first_boxes] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
    puts "swapped pins [join $names { and }]"
  }
  default {
    utl::error FLW 92 "unknown damage '$damage' (sram or pins)"
  }
}

file mkdir [file dirname $damaged]
write_db $damaged
