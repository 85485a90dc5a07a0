# Spare-cell clusters in the free sites of a routed database

source flow/openroad.tcl

set out $build/eco
file mkdir $out
set started [clock seconds]

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# cluster mix
# Inputs go to the cluster's own tie nets, none of which takes more than
# eight loads (the kit's fanout limit). The flop's CLK and RESET_B sit on a
# low tie net, so that its reset is held asserted and its Q is known. The
# flop needs 35 free sites in a row, which are often further away than the
# rest of the cluster, so it has a tie cell of its own beside it.
set mix {
  flop    sg13g2_sdfrbpq_1     point {D lo_0 SCD lo_0 SCE lo_0 CLK lo_0 RESET_B lo_0}
  tielo_0 sg13g2_tielo         flop  {L_LO lo_0}
  mux2_0  sg13g2_mux2_1        point {A0 lo_2 A1 lo_2 S lo_2}
  dly_0   sg13g2_dlygate4sd1_1 point {A lo_1}
  dly_1   sg13g2_dlygate4sd1_1 point {A lo_2}
  a21oi_0 sg13g2_a21oi_1       point {A1 lo_2 A2 lo_2 B1 lo_2}
  o21ai_0 sg13g2_o21ai_1       point {A1 hi_0 A2 hi_0 B1 hi_0}
  nand2_0 sg13g2_nand2_1       point {A hi_0 B hi_0}
  nand2_1 sg13g2_nand2_1       point {A hi_0 B hi_0}
  nor2_0  sg13g2_nor2_1        point {A lo_1 B lo_1}
  nor2_1  sg13g2_nor2_1        point {A lo_1 B lo_1}
  buf_0   sg13g2_buf_1         point {A hi_0}
  inv_0   sg13g2_inv_1         point {A lo_1}
  inv_1   sg13g2_inv_1         point {A lo_1}
  diode_0 sg13g2_antennanp     point {A lo_2}
  tielo_1 sg13g2_tielo         point {L_LO lo_1}
  tielo_2 sg13g2_tielo         point {L_LO lo_2}
  tiehi_0 sg13g2_tiehi         point {L_HI hi_0}
}

# lattice
# Six rows of points, from 50 um above the core's lower edge to 20 um below
# its upper edge. Full rows hold six points at the centres of a 265 um
# pitch; the rows between are shifted by half a pitch and so end on the
# core's edges, with seven points.
set core [$block getCoreArea]
set point_rows 6
set columns 6
set bottom [expr {[$core yMin] + 50 * $dbu}]
set top [expr {[$core yMax] - 20 * $dbu}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($top - $bottom) / ($point_rows - 1)}]
set points {}
for {set j 0} {$j < $point_rows} {incr j} {
  set y [expr {round($bottom + $j * $pitch_y)}]
  if {$j % 2 == 0} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}] $y]
    }
  } else {
    for {set i 0} {$i <= $columns} {incr i} {
      lappend points [list [expr {round([$core xMin] + $i * $pitch_x)}] $y]
    }
  }
}
puts [format "lattice: %d points, pitch %.2f um across, %.2f um between rows" [llength $points] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# rows and what occupies them
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  dict lappend rows $row_y [list $row_x [expr {$row_x + $site * [$row getSiteCount]}] $site [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupancy {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set fill [string match sg13g2_fill_* [[$inst getMaster] getName]]
  dict lappend occupancy $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] $fill]
}
dict for {y cells} $occupancy {
  dict set occupancy $y [lsort -integer -index 0 $cells]
}

# A point on an SRAM moves to the nearest place in a row.
proc nearest_row_place {x y} {
  global rows row_height
  set best {}
  set best_distance 1e18
  dict for {row_y segments} $rows {
    foreach segment $segments {
      lassign $segment x0 x1
      set px [expr {min(max($x, $x0), $x1)}]
      set distance [expr {abs($px - $x) + abs($row_y + $row_height / 2 - $y)}]
      if {$distance < $best_distance} {
        set best [list $px [expr {$row_y + $row_height / 2}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# wiring over the rows
# The tie nets are routed later with every other net held where it is, and
# the router's pin access does not look at those wires. A spare therefore
# goes where no wire of another net lies on Metal1 over it, no Metal2 of
# another net comes within 0.34 um of its pins or 1.2 um above and below
# them, and a Metal3 track is clear above each pin. Shapes are kept in 5 um
# bins, grown by 0.34 um (half a wire and its spacing).
set tech [$db getTech]
set metal2_grid [$block findTrackGrid [$tech findLayer Metal2]]
lassign [$metal2_grid getGridPatternX 0] track_origin track_count track_step
set metal3_grid [$block findTrackGrid [$tech findLayer Metal3]]
lassign [$metal3_grid getGridPatternY 0] metal3_origin metal3_count metal3_step
set bin 5000
set clearance 340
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

proc add_shape {layer x0 y0 x1 y1} {
  global shapes bin clearance
  if {$layer ni {Metal1 Metal2 Metal3}} {
    return
  }
  lassign [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]] x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend shapes($layer,$i,$j) [list $x0 $y0 $x1 $y1]
    }
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    add_shape [$layer getName] $x0 $y0 $x1 $y1
  }
}

proc blocked {layer x0 y0 x1 y1} {
  global shapes bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![info exists shapes($layer,$i,$j)]} {
        continue
      }
      foreach box $shapes($layer,$i,$j) {
        if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# signal pins of each master, as boxes of their Metal1 shapes
proc pin_boxes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend pins $boxes
  }
  return $pins
}

# pins of a master at a place that the router cannot reach
proc blocked_pins {master pins x y orient} {
  global track_origin track_step metal3_origin metal3_step clearance
  set height [$master getHeight]
  if {[blocked Metal1 [expr {$x + $clearance}] [expr {$y + $clearance}] \
    [expr {$x + [$master getWidth] - $clearance}] [expr {$y + $height - $clearance}]]} {
    return [llength $pins]
  }
  set count 0
  foreach boxes $pins {
    set clear 1
    set escape 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
      }
      set low [expr {$y + $by0 - 1200}]
      set high [expr {$y + $by1 + 1200}]
      if {[blocked Metal2 [expr {$x + $bx0}] $low [expr {$x + $bx1}] $high]} {
        set clear 0
        break
      }
      for {set k [expr {($x + $bx0 - $track_origin) / $track_step}]} {!$escape && $track_origin + $k * $track_step <= $x + $bx1} {incr k} {
        set track [expr {$track_origin + $k * $track_step}]
        for {set m [expr {($low - $metal3_origin) / $metal3_step + 1}]} {$track >= $x + $bx0 && $metal3_origin + $m * $metal3_step < $high} {incr m} {
          set level [expr {$metal3_origin + $m * $metal3_step}]
          if {![blocked Metal3 $track $level $track $level]} {
            set escape 1
            break
          }
        }
      }
    }
    if {!$clear || !$escape} {
      incr count
    }
  }
  return $count
}

# The place nearest to a target, within a reach of it, among those whose
# sites hold only fill and whose pins the router can reach, or else the one
# with the fewest blocked pins. Distances run to the cell's centre.
proc free_place {master target_x target_y reach} {
  global rows occupancy row_height
  set width [$master getWidth]
  set candidates {}
  dict for {row_y segments} $rows {
    set dy [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$dy > $reach} {
      continue
    }
    set cells [expr {[dict exists $occupancy $row_y] ? [dict get $occupancy $row_y] : {}}]
    foreach segment $segments {
      lassign $segment row_x end site orient
      set start $row_x
      foreach cell [concat $cells [list [list $end $end "" 0]]] {
        lassign $cell x0 x1 name fill
        if {$fill || $x1 <= $row_x || $x0 > $end} {
          continue
        }
        set x0 [expr {min($x0, $end)}]
        if {abs($target_x - ($start + $x0) / 2) - ($x0 - $start) / 2 < $reach} {
          for {set x [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]} {$x + $width <= $x0} {incr x $site} {
            set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
            if {$distance <= $reach} {
              lappend candidates [list $distance $x $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $x1)}]
      }
    }
  }
  set pins [pin_boxes $master]
  set best {}
  set best_cost 1e18
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {$distance >= $best_cost} {
      break
    }
    set blocked [blocked_pins $master $pins $x $y $orient]
    set cost [expr {$distance + 1e9 * $blocked}]
    if {$cost < $best_cost} {
      set best [list $x $y $orient $blocked]
      set best_cost $cost
    }
  }
  return $best
}

# places of one cluster around an anchor, taken from the free sites
# A cell goes only where every pin is clear, as far as it must. Run 141 left
# router markers on each pin that it had placed under another net's Metal2.
# The plan reports its pins that stay blocked, the sum of the cells'
# distances from their targets and the largest of them.
proc plan_cluster {anchor_x anchor_y} {
  global mix db dbu occupancy
  set plan {}
  set blocked_pins 0
  set spread 0
  set farthest 0
  foreach {role master_name anchor pins} $mix {
    set master [$db findMaster $master_name]
    lassign [list $anchor_x $anchor_y] x y
    if {$anchor eq "flop"} {
      lassign [dict get $plan flop] fx fy
      lassign [list [expr {$fx + [[$db findMaster sg13g2_sdfrbpq_1] getWidth] / 2}] [expr {$fy + [$master getHeight] / 2}]] x y
    }
    set place {}
    foreach reach {40 80 160 320 640} {
      set found [free_place $master $x $y [expr {$reach * $dbu}]]
      if {$place eq ""} {
        set place $found
      }
      if {$found ne "" && [lindex $found 3] == 0} {
        set place $found
        break
      }
    }
    if {$place eq ""} {
      return {}
    }
    lassign $place px py orient blocked
    set distance [expr {abs($px + [$master getWidth] / 2 - $x) + abs($py + [$master getHeight] / 2 - $y)}]
    incr blocked_pins $blocked
    incr spread $distance
    set farthest [expr {max($farthest, $distance)}]
    dict set plan $role [list $px $py $orient]
    set x1 [expr {$px + [$master getWidth]}]
    set kept {}
    foreach cell [dict get $occupancy $py] {
      if {![lindex $cell 3] || [lindex $cell 0] >= $x1 || [lindex $cell 1] <= $px} {
        lappend kept $cell
      }
    }
    lappend kept [list $px $x1 $role 0]
    dict set occupancy $py [lsort -integer -index 0 $kept]
  }
  return [list $blocked_pins $spread $farthest $plan]
}

# clusters
# Each cluster is planned around its point first. Where a cell of that plan
# lands more than 40 um from its target, the anchor is also tried 25 um to
# either side and 20 um above and below, and the plan with the fewest blocked
# pins and then the smallest sum of distances is kept. Anchors 50 um away
# broke the spread bound in the second pass of run 141 (214 um).
set offsets {}
foreach dx {0 -25 25} {
  foreach dy {0 -20 20} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] [expr {$dx * $dbu}] [expr {$dy * $dbu}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]
set removed_fill {}
set tie_nets {}
set cluster_report {}
set index 0
foreach point $points {
  set prefix [format "spare_c%02d" $index]
  set start $occupancy
  set best {}
  foreach offset $offsets {
    lassign $offset -> dx dy
    lassign [nearest_row_place [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $dy}]] anchor_x anchor_y
    set occupancy $start
    set result [plan_cluster $anchor_x $anchor_y]
    if {$result ne "" && ($best eq "" || [lindex $result 0] < [lindex $best 0] ||
      ([lindex $result 0] == [lindex $best 0] && [lindex $result 1] < [lindex $best 1]))} {
      set best $result
      set best_occupancy $occupancy
      set best_anchor [list $anchor_x $anchor_y]
    }
    if {[lindex $best 0] == 0 && [lindex $best 2] <= 40 * $dbu && $best_anchor eq [nearest_row_place {*}$point]} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 70 "no free sites for $prefix"
  }
  set occupancy $best_occupancy
  lassign $best blocked -> -> plan

  set nets {}
  foreach {role master_name anchor pins} $mix {
    set master [$db findMaster $master_name]
    lassign [dict get $plan $role] x y orient
    set x1 [expr {$x + [$master getWidth]}]
    foreach cell [dict get $start $y] {
      lassign $cell cx0 cx1 name fill
      if {$fill && $cx0 < $x1 && $cx1 > $x && ![dict exists $removed_fill $name]} {
        dict set removed_fill $name 1
        odb::dbInst_destroy [$block findInst $name]
      }
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin level} $pins {
      set net_name "${prefix}_tie_$level"
      if {![dict exists $nets $net_name]} {
        dict set nets $net_name [odb::dbNet_create $block $net_name]
        lappend tie_nets $net_name
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
  }

  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set box [$inst getBBox]
      lassign [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]] x0 y0 x1 y1
    }
  }
  lappend cluster_report [format "%s point (%.1f %.1f), anchor (%.1f %.1f), cells in (%.1f %.1f) (%.1f %.1f), %d pins without a clear track" \
    $prefix {*}[lmap value [concat $point $best_anchor $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] $blocked]
  incr index
}
puts "fill cells taken out: [dict size $removed_fill]"

# Every released cell is locked, so that fill goes only into the gaps.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
filler_placement -prefix fill_spares_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Global connections skip a dont_touch cell, so the spare gates get it only
# once their supplies are connected. Spare flops stay free of it, because a
# dont_touch flop stops the tree builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose -report_file_name $out/check_placement.rpt

# loads of each tie net
foreach name $tie_nets {
  set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
  if {$loads > 8} {
    utl::error FLW 71 "$name has $loads loads"
  }
}

set channel [open $out/clusters.rpt w]
puts $channel [join $cluster_report "\n"]
puts $channel "clusters: [llength $points], tie nets: [llength $tie_nets], fill cells taken out: [dict size $removed_fill]"
close $channel
set channel [open $out/route_nets.txt w]
puts $channel [join $tie_nets "\n"]
close $channel

write_def $out/patched.def
puts "spare stage: [expr {[clock seconds] - $started}] s"
