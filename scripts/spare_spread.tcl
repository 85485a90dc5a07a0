# Spare clusters of a database: mix, tie state and distance from every row site

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final_r2_spares/final/hapuku_dsp.odb"}]
set bound [expr {[info exists ::env(SPARE_BOUND)] ? $::env(SPARE_BOUND) : 200.0}]

if {[catch {read_db $database} message]} {
  puts "FAIL spread: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# clusters by name
set clusters {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_(.+)$} [$inst getName] -> cluster role]} {
    dict lappend clusters $cluster $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[dict size $clusters] == 0} {
  puts "FAIL spread: no spare_cNN_* cells in $database"
  exit 1
}

# mix
# Every cluster must hold the same masters as the first one.
proc mix_of {insts} {
  set mix {}
  foreach inst $insts {
    dict incr mix [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $mix]
}
set reference [mix_of [lindex [dict values $clusters] 0]]
dict for {cluster insts} $clusters {
  if {[mix_of $insts] ne $reference} {
    lappend failures "$cluster holds [mix_of $insts], not $reference"
  }
}

# tie state
# Each input of a spare is tied by a tie cell of its own cluster, the flop's
# clock and reset low, no tie net has more than eight loads and no spare
# output drives anything. Spare gates carry dont_touch, spare flops do not.
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set name [$inst getName]
    set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    set flop [expr {[$inst findITerm SCD] ne "NULL"}]
    if {$flop == [$inst isDoNotTouch]} {
      lappend failures "$name [expr {$flop ? {is a flop with} : {is a gate without}}] dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$tie && $loads > 8} {
          lappend failures "[$net getName] has $loads loads"
        } elseif {!$tie && $loads > 0} {
          lappend failures "$name/$pin drives $loads loads"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match "spare_${cluster}_tie*" [[$driver getInst] getName]]} {
        lappend failures "$name/$pin is not tied in its cluster"
      } elseif {$flop && $pin in {CLK RESET_B} && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        lappend failures "$name/$pin is not tied low"
      }
    }
  }
}

# cell boxes of every cluster
set boxes {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# distance from every row site
# For each row, the distance from a site's centre to the nearest spare cell
# is seeded where cells stand over the row and spread one site at a time in
# both directions, which is exact for the Manhattan metric.
set worst -1
set worst_place {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set count [$row getSiteCount]
  set centre_y [expr {$row_y + [[$row getSite] getHeight] / 2}]
  set first [expr {$row_x + $site / 2}]
  set distance [lrepeat $count 1e18]
  foreach box $boxes {
    lassign $box cluster x0 y0 x1 y1
    set dy [expr {$centre_y < $y0 ? $y0 - $centre_y : ($centre_y > $y1 ? $centre_y - $y1 : 0)}]
    set low [expr {max(0, ($x0 - $first + $site - 1) / $site)}]
    set high [expr {min($count - 1, ($x1 - $first) / $site)}]
    if {$low <= $high} {
      for {set i $low} {$i <= $high} {incr i} {
        if {$dy < [lindex $distance $i]} {
          lset distance $i $dy
        }
      }
    } elseif {$high < 0} {
      set value [expr {$dy + $first - $x1}]
      if {$value < [lindex $distance 0]} {
        lset distance 0 $value
      }
    } elseif {$low >= $count} {
      set value [expr {$dy + $x0 - ($first + ($count - 1) * $site)}]
      if {$value < [lindex $distance end]} {
        lset distance end $value
      }
    } else {
      # the cell lies between two site centres
      foreach i [list $high $low] {
        set centre [expr {$first + $i * $site}]
        set value [expr {$dy + ($centre < $x0 ? $x0 - $centre : $centre - $x1)}]
        if {$value < [lindex $distance $i]} {
          lset distance $i $value
        }
      }
    }
  }
  for {set i 1} {$i < $count} {incr i} {
    set value [expr {[lindex $distance [expr {$i - 1}]] + $site}]
    if {$value < [lindex $distance $i]} {
      lset distance $i $value
    }
  }
  for {set i [expr {$count - 2}]} {$i >= 0} {incr i -1} {
    set value [expr {[lindex $distance [expr {$i + 1}]] + $site}]
    if {$value < [lindex $distance $i]} {
      lset distance $i $value
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $distance $i] > $worst} {
      set worst [lindex $distance $i]
      set worst_place [list [expr {$first + $i * $site}] $centre_y]
    }
  }
}
set worst_um [expr {double($worst) / $dbu}]
lassign $worst_place wx wy

if {[info exists ::env(SPARE_BOXES)]} {
  set channel [open $::env(SPARE_BOXES) w]
  foreach box $boxes {
    lassign $box cluster x0 y0 x1 y1
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $cluster {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
  }
  close $channel
}

puts "database $database"
puts "clusters [dict size $clusters] of [llength [lindex [dict values $clusters] 0]] cells each: $reference"
puts [format "spare area %.1f um2" $area]
puts [format "worst row site (%.2f %.2f) is %.2f um from the nearest cluster (bound %.1f um)" \
  [expr {double($wx) / $dbu}] [expr {double($wy) / $dbu}] $worst_um $bound]
if {$worst_um > $bound} {
  lappend failures [format "row site (%.2f %.2f) is %.2f um from the nearest cluster" \
    [expr {double($wx) / $dbu}] [expr {double($wy) / $dbu}] $worst_um]
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL spread: $failure"
  }
  puts "FAIL spread: [llength $failures] failures"
  exit 1
}
puts [format "PASS spread: %d clusters, worst distance %.2f um" [dict size $clusters] $worst_um]
