# Final revision's start against the base's grid database

source flow/settings.tcl

set start_path [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/pdn/$design.odb"}]
set base_path $::env(BASE_GRID_DB)
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/pdn/import_check.rpt"}]

proc open_database {path} {
  if {![file exists $path]} {
    utl::error FLW 70 "no database at $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc shape_text {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return "via [$via getName] [box_text $box]"
  }
  return "[[$box getTechLayer] getName] [box_text $box]"
}

# Cells that the final revision takes over as they are: macros, and cells
# with no signal pin on a net (taps, end caps).
proc fixed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set fixed [[$inst getMaster] isBlock]
    if {!$fixed} {
      set fixed 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
          set fixed 0
          break
        }
      }
    }
    if {$fixed} {
      lappend cells $inst
    }
  }
  return $cells
}

# everything that the start takes from the base, one line per item
proc floorplan_items {block} {
  set items {}
  dict lappend items die [box_text [$block getDieArea]]
  dict lappend items core [box_text [$block getCoreArea]]
  foreach row [$block getRows] {
    dict lappend items rows "[$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
  }
  foreach grid [$block getTrackGrids] {
    dict lappend items tracks "[[$grid getTechLayer] getName] x [$grid getGridX] y [$grid getGridY]"
  }
  foreach pin [$block getBTerms] {
    set text "[$pin getName] [$pin getSigType] [$pin getIoType]"
    foreach shape [$pin getBPins] {
      append text " | [$shape getPlacementStatus]"
      foreach box [$shape getBoxes] {
        append text " [shape_text $box]"
      }
    }
    dict lappend items pins $text
  }
  foreach inst [fixed_cells $block] {
    dict lappend items cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach via [$block getVias] {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
    }
    dict lappend items vias "[$via getName] | [join [lsort $shapes] { | }]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    dict lappend items supplies "[$net getName] [$net getSigType]"
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        dict lappend items wiring "[$net getName] [$wire getWireType] [$box getWireShapeType] [shape_text $box]"
      }
    }
  }
  foreach rule [$block getGlobalConnects] {
    dict lappend items connections "[[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]"
  }
  return $items
}

set base [open_database $base_path]
set start [open_database $start_path]
set base_items [floorplan_items $base]
set start_items [floorplan_items $start]

set report [open $report_path w]
puts $report "start $start_path"
puts $report "base  $base_path"
set differences 0
foreach category {die core rows tracks pins cells vias supplies wiring connections} {
  set base_list [lsort [expr {[dict exists $base_items $category] ? [dict get $base_items $category] : {}}]]
  set start_list [lsort [expr {[dict exists $start_items $category] ? [dict get $start_items $category] : {}}]]
  if {$base_list eq $start_list} {
    puts $report [format "%-12s %6d equal" $category [llength $base_list]]
    continue
  }
  set base_only {}
  set start_only {}
  foreach item $base_list {
    if {[lsearch -exact -sorted $start_list $item] < 0} {
      lappend base_only $item
    }
  }
  foreach item $start_list {
    if {[lsearch -exact -sorted $base_list $item] < 0} {
      lappend start_only $item
    }
  }
  puts $report [format "%-12s %6d in the base, %d in the start, %d only in the base, %d only in the start" \
    $category [llength $base_list] [llength $start_list] [llength $base_only] [llength $start_only]]
  foreach item [lrange $base_only 0 9] {
    puts $report "  base:  $item"
  }
  foreach item [lrange $start_only 0 9] {
    puts $report "  start: $item"
  }
  incr differences
}

# supply pins
# Every power pin must be on VDD and every ground pin on VSS.
set supply_pins 0
set misconnected {}
foreach inst [$start getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [dict get {POWER VDD GROUND VSS} $type]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend misconnected "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
if {$supply_pins == 0 || [llength $misconnected] > 0} {
  puts $report [format "%-12s %6d pins, %d not on their supply" supply_pins $supply_pins [llength $misconnected]]
  foreach item [lrange $misconnected 0 9] {
    puts $report "  $item"
  }
  incr differences
} else {
  puts $report [format "%-12s %6d pins, all on their supply" supply_pins $supply_pins]
}
close $report
puts [exec cat $report_path]

if {$differences > 0} {
  utl::error FLW 71 "the start differs from the base in $differences groups"
}
