# Database of a spliced DEF, checked against the database it started from

source flow/openroad.tcl

set out $build/eco
set started [clock seconds]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the spare gates get it again. Spare
# flops stay free of it, because a dont_touch flop stops the tree builder.
set spare_gates 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] eq "NULL"} {
    $inst setDoNotTouch 1
    incr spare_gates
  }
}
puts "dont_touch on $spare_gates spare gates"

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# Router patches (RECT in the DEF) that the path iterator leaves out, each
# as its layer and box. A wire stores a patch as opcode 14 and three operands.
proc wire_patches {wire} {
  set deltas {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend deltas [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    if {$op == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == 8} {
      lassign [lindex $deltas [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  return $patches
}

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "[$via getName] [$shape getViaXY]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    lappend shapes "[$layer getName] $x0 $y0 $x1 $y1 patch"
  }
  return [lsort $shapes]
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "[$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

set listed {}
set channel [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set listed $name 1
}
close $channel

# released cells
# Fill may give way to new cells, unless the change is metal only
# (METAL_ONLY=1), where every cell, fill included, keeps its place.
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY)}]
set moved {}
set removed {}
set resized {}
foreach inst [$start_block getInsts] {
  if {[is_fill $inst] && !$metal_only} {
    continue
  }
  set name [$inst getName]
  set now [$block findInst $name]
  if {$now eq "NULL"} {
    lappend removed $name
  } elseif {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    lappend moved $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {(!$metal_only && [is_fill $inst]) || [$start_block findInst [$inst getName]] ne "NULL"} {
    continue
  }
  lappend added [$inst getName]
}

# wires
# Every net of the start that is not listed keeps its shapes exactly. A
# listed net must have a wire, and every net without a start is listed.
set changed {}
set held 0
foreach net [$start_block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    continue
  }
  set now [$block findNet $name]
  if {$now eq "NULL"} {
    lappend changed "$name (gone)"
    continue
  }
  if {[$net isSpecial]} {
    set same [expr {[special_shapes $net] eq [special_shapes $now]}]
  } else {
    set before [expr {[$net getWire] eq "NULL" ? {} : [wire_shapes [$net getWire]]}]
    set after [expr {[$now getWire] eq "NULL" ? {} : [wire_shapes [$now getWire]]}]
    set same [expr {$before eq $after}]
  }
  if {$same} {
    incr held
  } else {
    lappend changed $name
  }
}
set routed 0
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ([$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
    incr routed
  }
}
set strays {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$start_block findNet $name] eq "NULL" && ![dict exists $listed $name]} {
    lappend strays $name
  }
}

set antenna_nets [check_antennas -report_file $out/antenna.rpt]
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $out/check_placement_final.rpt}]}]

set failures {}
if {$metal_only && [llength $added] > 0} {
  lappend failures "[llength $added] cells added to a metal-only change"
}
foreach {count what} [list [llength $moved] "released cells moved" [llength $removed] "released cells removed" \
  [llength $resized] "released cells resized" [llength $changed] "held nets with other wiring" \
  [llength $strays] "new nets not listed for routing" $antenna_nets "antenna nets"] {
  if {$count > 0} {
    lappend failures "$count $what"
  }
}
if {$routed != [dict size $listed]} {
  lappend failures "$routed of [dict size $listed] listed nets routed"
}
if {!$placement_ok} {
  lappend failures "illegal placement"
}

set channel [open $out/summary.rpt w]
puts $channel "cells added (fill aside): [llength $added]"
puts $channel "released cells moved: [llength $moved] [lrange $moved 0 9]"
puts $channel "released cells removed: [llength $removed] [lrange $removed 0 9]"
puts $channel "released cells resized: [llength $resized] [lrange $resized 0 9]"
puts $channel "held nets with the same wiring: $held of [expr {$held + [llength $changed]}]"
puts $channel "held nets with other wiring: [llength $changed] [lrange $changed 0 9]"
puts $channel "listed nets routed: $routed of [dict size $listed]"
puts $channel "antenna nets: $antenna_nets"
puts $channel "import and checks: [expr {[clock seconds] - $started}] s"
close $channel
puts [exec cat $out/summary.rpt]

if {[llength $failures] > 0} {
  write_db $out/$design.failed.odb
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 82 "spare stage checks failed"
}

write_db $out/$design.odb
