# Tie cells shared by nearby loads
#
# repair_tie_fanout gives every constant pin a tie cell of its own: 880 SRAM
# pins (bit masks, BIST inputs, delay select) and 650 register resets, about
# 11,100 um2 in the final revision. Here the loads of each tie type are grouped
# in squares of 40 um, up to eight a cell (the kit's fanout limit), and each
# group keeps one tie cell at its loads' centre. Sourced by place.tcl after
# repair_tie_fanout.

set tie_square 40.0
set tie_fanout 8
set dbu [$block getDbUnitsPerMicron]

foreach {tie_master tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {int($x / ($tie_square * $dbu))}] [expr {int($y / ($tie_square * $dbu))}]]
    dict lappend squares $key [list [$inst getName] $inst $net]
  }

  set before 0
  set after 0
  dict for {key ties} $squares {
    set ties [lsort -index 0 $ties]
    incr before [llength $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $tie_fanout} {
      set group [lrange $ties $first [expr {$first + $tie_fanout - 1}]]
      lassign [lindex $group 0] name kept kept_net
      foreach member [lrange $group 1 end] {
        lassign $member name inst net
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $kept_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }

      # the kept cell at the centre of its loads
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$kept_net getITerms] {
        if {[$iterm getInst] eq $kept} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      $kept setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      incr after
    }
  }
  puts "tie sharing: $tie_master cells $before -> $after"
}
