# Outline, pins and SRAM placement of the final revision against the base

set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/final/hapuku_dsp.odb"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/crossfade/final/hapuku_dsp.odb"}]

# The die, every pin's boxes and every SRAM's place, as a dictionary of text.
proc frozen_facts {path} {
  if {![file isfile $path]} {
    puts "FAIL frozen: no database at $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL frozen: cannot read $path: $message"
    exit 1
  }
  set block [[$db getChip] getBlock]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set facts {}

  set die [$block getDieArea]
  dict set facts die [format "%.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s (%.3f %.3f %.3f %.3f)" [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
      }
    }
    dict set facts "pin [$bterm getName]" [expr {[llength $shapes] ? [join [lsort $shapes] ", "] : "no shape"}]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set facts "SRAM [$inst getName]" [format "%s at (%.3f %.3f) %s" [$master getName] \
      [expr {$x / $scale}] [expr {$y / $scale}] [$inst getOrient]]
  }
  return $facts
}

set base [frozen_facts $base_db]
set final [frozen_facts $final_db]

set differences 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $base] [dict keys $final]]]] {
  set before [expr {[dict exists $base $key] ? [dict get $base $key] : "missing"}]
  set after [expr {[dict exists $final $key] ? [dict get $final $key] : "missing"}]
  if {$before ne $after} {
    puts "DIFF $key: base $before, final $after"
    incr differences
  }
}

set pins [llength [lsearch -all [dict keys $base] "pin *"]]
set srams [llength [lsearch -all [dict keys $base] "SRAM *"]]
# A base with no pins or SRAMs would compare nothing.
if {$pins == 0 || $srams == 0} {
  puts "FAIL frozen: $base_db has $pins pins and $srams SRAMs"
  exit 1
}
puts "base  $base_db"
puts "final $final_db"
set items [expr {1 + $pins + $srams}]
if {$differences > 0} {
  puts "FAIL frozen: $differences of $items items differ (die, $pins pins, $srams SRAMs)"
  exit 1
}
puts "PASS frozen: die, $pins pins and $srams SRAMs identical"
