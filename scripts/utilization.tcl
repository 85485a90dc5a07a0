# Utilization of the core left by the SRAMs, with optional bounds

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/place/hapuku_dsp.odb"}]
set utilization_min [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 0.0}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 100.0}]

if {[catch {read_db $database} message]} {
  puts "FAIL utilization cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Filler and decap cells only fill what placement leaves, so they do not count.
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $core_area <= $sram_area} {
  puts "FAIL utilization $database has $cells cells and a core of $core_area um2"
  exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]

puts [format "database        %s" $database]
puts [format "standard cells  %d, %.0f um2" $cells $cell_area]
puts [format "SRAMs           %d, %.0f um2" $srams $sram_area]
puts [format "core            %.0f um2, %.0f um2 left by the SRAMs" $core_area [expr {$core_area - $sram_area}]]
set passed [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
puts [format "%s utilization %.2f%% (bounds %.1f-%.1f%%)" [expr {$passed ? "PASS" : "FAIL"}] \
  $utilization $utilization_min $utilization_max]
if {!$passed} {
  exit 1
}
