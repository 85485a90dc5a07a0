# deliberate test bug: a copy of a database with one flop taken out of its scan
# chain, for the floorplan and scan targets check

set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/final_r2/final/hapuku_dsp.odb"}]
set damaged [expr {[info exists ::env(DAMAGED_DB)] ? $::env(DAMAGED_DB) : $source}]
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "unstitch"}]
set chain [expr {[info exists ::env(CHAIN)] ? $::env(CHAIN) : 3}]

read_db $source
set block [ord::get_db_block]

# scan loads past buffers
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

if {$damage ne "unstitch"} {
  utl::error FLW 95 "unknown damage '$damage' (unstitch)"
}

# Without FLOP, the flop halfway along the chain is taken, a functional
# register well away from both ends.
if {[info exists ::env(FLOP)]} {
  set name $::env(FLOP)
  set flop [$block findInst $name]
  if {$flop eq "NULL" || [$flop findITerm SCD] eq "NULL"} {
    utl::error FLW 96 "no scan flop $name"
  }
} else {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 97 "no port scan_in\[$chain\]"
  }
  set members {}
  set loads [scan_loads [$scan_in getNet]]
  while {[llength $loads] == 1 && [llength $members] < 10000} {
    set member [[lindex $loads 0] getInst]
    lappend members $member
    set loads [scan_loads [[$member findITerm Q] getNet]]
  }
  if {[llength $members] < 3} {
    utl::error FLW 98 "chain $chain holds [llength $members] flops"
  }
  set flop [lindex $members [expr {[llength $members] / 2}]]
  set name [$flop getName]
}

set scan_input [$flop findITerm SCD]
set previous [$scan_input getNet]
set successors [scan_loads [[$flop findITerm Q] getNet]]
if {$previous eq "NULL" || [llength $successors] != 1} {
  utl::error FLW 99 "$name is not inside a chain ([llength $successors] scan loads after it)"
}
set successor [lindex $successors 0]

# The successor takes the net that fed the flop, and the flop's scan input
# goes to the nearest low tie cell.
$successor disconnect
$successor connect $previous
lassign [$flop getLocation] x y
set tie_net ""
set best ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  lassign [$inst getLocation] tie_x tie_y
  set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
  if {$net ne "NULL" && ($best eq "" || $distance < $best)} {
    set best $distance
    set tie_net $net
  }
}
if {$tie_net eq ""} {
  utl::error FLW 100 "no sg13g2_tielo to tie the scan input to"
}
$scan_input disconnect
$scan_input connect $tie_net
puts "unstitched $name: the SCD of [[$successor getInst] getName] takes net [$previous getName], and its own SCD is tied to [$tie_net getName]"

file mkdir [file dirname $damaged]
write_db $damaged
