# Revision 2's ECO cells replayed on the nearest spare clusters

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final_r2_spares/final/hapuku_dsp.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# what one cluster holds, by function
set supply {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster role] && ![string match tie* $role]} {
    dict set supply $cluster $role [expr {[dict exists $supply $cluster $role] ? [dict get $supply $cluster $role] + 1 : 1}]
    set box [$inst getBBox]
    dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_flop$} [$inst getName] -> cluster]} {
    dict set supply $cluster flop 1
  }
}
dict for {cluster points} $centres {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  dict set centre $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc place_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 95 "no cell $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_distance {x y} {
  global centre
  set list {}
  dict for {cluster place} $centre {
    lappend list [list $cluster [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]]
  }
  return [lsort -integer -index 1 $list]
}

# Revision 2's cells as spare functions. An or3 is a nand2 of a nor2 and an
# inverter, an and3 a nor2 of a nand2 and an inverter, a two-input or a nor2
# and an inverter, and a21o an a21oi and an inverter. A nand2 or nor2 with
# both inputs joined stands in for a missing inverter.
set patch {
  ramp_eco_idle          {nor2 1 inv 1}
  ramp_eco_collect       {nor2 1 inv 1 nand2 1}
  ramp_eco_frame         {nor2 1 inv 1 nand2 1}
  ramp_eco_keep          {mux2 1}
  ramp_eco_target        {nand2 1 inv 1 nor2 1}
  ramp_eco_active        {nor2 1 inv 1}
  ramp_eco_status_term   {a21oi 1 inv 1}
  ramp_eco_status_join   {nor2 1 inv 1}
  registers.ramp_unreached$_DFF_PN0_  {flop 1}
  registers.ramp_active$_DFFE_PN0P_   {flop 1}
  ramp_eco_tap_0         {buf 1}
  ramp_eco_tap_1         {buf 1}
  ramp_eco_scan_delay_0  {dly 1}
  ramp_eco_scan_delay_1  {dly 1}
}
set demand {}
set sx 0
set sy 0
foreach {name needs} $patch {
  dict for {role count} $needs {
    dict incr demand $role $count
  }
  lassign [place_of $name] x y
  incr sx $x
  incr sy $y
}
set patch_x [expr {$sx / ([llength $patch] / 2)}]
set patch_y [expr {$sy / ([llength $patch] / 2)}]
puts [format "revision 2 patch, tap buffers and scan delay cells around (%.1f %.1f) um need: %s" \
  [expr {$patch_x / $dbu}] [expr {$patch_y / $dbu}] $demand]

set ranked [by_distance $patch_x $patch_y]
set covered 0
for {set k 1} {$k <= [llength $ranked] && !$covered} {incr k} {
  set have {}
  foreach entry [lrange $ranked 0 [expr {$k - 1}]] {
    dict for {role count} [dict get $supply [lindex $entry 0]] {
      dict incr have $role $count
    }
  }
  set covered 1
  set spare_inverters 0
  foreach role {nand2 nor2} {
    set left [expr {[dict get $have $role] - ([dict exists $demand $role] ? [dict get $demand $role] : 0)}]
    if {$left < 0} {
      set covered 0
    }
    incr spare_inverters [expr {max($left, 0)}]
  }
  dict for {role count} $demand {
    set available [expr {[dict exists $have $role] ? [dict get $have $role] : 0}]
    if {$role eq "inv"} {
      incr available $spare_inverters
    }
    if {$role ni {nand2 nor2} && $available < $count} {
      set covered 0
    }
  }
  if {$covered} {
    puts "covered by the $k nearest clusters, which hold $have:"
    foreach entry [lrange $ranked 0 [expr {$k - 1}]] {
      lassign [dict get $centre [lindex $entry 0]] cx cy
      set nearest 1e18
      foreach {name needs} $patch {
        lassign [place_of $name] x y
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      puts [format "  %s, %.1f um from the centre and %.1f um from the nearest of those cells" \
        [lindex $entry 0] [expr {[lindex $entry 1] / $dbu}] [expr {$nearest / $dbu}]]
    }
  }
}
if {!$covered} {
  puts "FAIL replay: no set of nearest clusters covers the patch"
  exit 1
}

# hold delay cells
# Each takes a delay cell of the nearest cluster that has one left.
set left {}
dict for {cluster roles} $supply {
  dict set left $cluster [dict get $roles dly]
}
foreach name [lsort [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ramp_eco_hold_*]] {
  lassign [place_of $name] x y
  foreach entry [by_distance $x $y] {
    lassign $entry cluster distance
    if {[dict get $left $cluster] > 0} {
      dict incr left $cluster -1
      break
    }
  }
  set load [[[[[ord::get_db_block] findInst $name] findITerm X] getNet] getITerms]
  set pins [lmap iterm $load {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  puts [format "%s (at %s): delay cell of %s, %.1f um away" $name [join $pins ", "] $cluster [expr {$distance / $dbu}]]
}
