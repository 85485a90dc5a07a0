# Functional ECO on a released routed database: the crossfade status bit
# (STATUS bit 5, RAMP) and INFO at revision 2
#
# Starts from RELEASED_DB and its extracted SPEFs (RELEASED_DIR), applies the
# gate patch that scripts/ramp_eco.py planned and checked (ECO_PLAN), places the
# new cells in free sites with every existing cell locked, hangs the new flops
# on existing clock, reset and scan enable nets, stitches them into two scan
# chains, and routes again only the nets whose pins changed.

source flow/openroad.tcl

set out $build/eco
file mkdir $out
set started [clock seconds]

read_libraries
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
read_constraints $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(RELEASED_DIR)/slow.spef
read_spef -corner fast $::env(RELEASED_DIR)/fast.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc report_corners {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach check {max min} {
      set worst [sta::worst_slack -$check -scene $corner]
      set total [sta::total_negative_slack -$check -scene $corner]
      puts $channel [format "%-5s %s worst %8.3f ns  total %10.3f ns" $corner [dict get {max setup min hold} $check] $worst $total]
    }
  }
  close $channel
}

report_corners $out/before.rpt
puts [exec cat $out/before.rpt]

# hold endpoints below the floor
# Picked on the released routes, before any change. Each gets the kit's
# shortest delay cell at its pin (ECO_HOLD_FLOOR, final revision 2 only).
set hold_pins {}
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
  set floor $::env(ECO_HOLD_FLOOR)
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $floor} {
      continue
    }
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    puts [format "hold at %s: %.3f ns, setup %.3f ns" $name $hold $setup]
    if {$setup < 0.5} {
      lappend failures "hold at $name below the floor, but only $setup ns of setup"
      continue
    }
    lappend hold_pins $name
  }
}

# nets and pins
# The plan names nets and cells as the Verilog netlist spells them; the
# database escapes the brackets of a name that is not a bus bit. Only the
# nets that the plan lists as new may be created.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {$name ni $::plan_new_nets && ![string match ramp_eco_* $name]} {
    utl::error FLW 66 "no net $name"
  }
  return [odb::dbNet_create $block $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 67 "no cell $name"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# the nets of a buffer tree below a net, the net itself included
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

# the net at the top of the buffer tree that a net hangs on
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the net of a list with fewer than eight sinks and transition to spare that
# has a pin nearest the place
# In run 146 a reset net of the final revision, driven by a 1x buffer at
# 0.4 ns, was nearest by the mean place of its sinks and took a new flop
# 258 um from its driver, which brought it to 0.84 ns against the limit of
# 0.75 ns. A net over 0.6 ns on the released routes takes no new flop.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF"} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc nearest_net {nets x y} {
  set best "NULL"
  set best_distance 1e18
  foreach net $nets {
    if {[sink_count $net] >= 8 || [net_slew $net] > 0.6} {
      continue
    }
    set distance 1e18
    foreach iterm [$net getITerms] {
      lassign [location $iterm] px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# footprints before the change, to find the nets to route again
proc net_footprints {} {
  set footprints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set footprints [$net getName] [lsort $pins]
  }
  return $footprints
}

set before [net_footprints]
set released {}
set places {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# taps
# Each tapped function takes the candidate net with the most setup slack at
# its driver, among those that stay within eight sinks with the new loads. Where that is under ECO_TAP_SLACK, a 1x buffer beside the driver
# takes the tap, so that the net gains one short pin load and the new gates
# hang on the buffer.
source $::env(ECO_PLAN)
set tap_slack [expr {[info exists ::env(ECO_TAP_SLACK)] ? $::env(ECO_TAP_SLACK) : 0.5}]
set new_insts {}
set tap_buffers {}
set tap_nets {}
set tap_report {}
set tap_uses {}
foreach cell $plan_cells {
  foreach {pin net_name} [lindex $cell 2] {
    if {[string index $net_name 0] eq "@"} {
      dict incr tap_uses [string range $net_name 1 end]
    }
  }
}
proc driver_slack {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 1e9
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    return 1e9
  }
  set value [get_property $pin slack_max]
  return [expr {$value eq "INF" ? 1e9 : $value}]
}

# A net without room for every new load takes one buffer instead. Where every
# candidate of a function already drives the fanout limit, the one with the
# most slack takes the buffer, and the buffer also takes over that net's sink
# with the most setup slack, so the net keeps its sink count.
proc sink_slack {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 1e9
  }
  set value [get_property $pin slack_max]
  return [expr {$value eq "INF" ? 1e9 : $value}]
}
dict for {token nets} $plan_taps {
  set best ""
  set best_slack -1e9
  set forced 0
  set split 0
  foreach room [list [dict get $tap_uses $token] 1 0] {
    foreach name $nets {
      set net [find_net $name]
      if {[sink_count $net] + $room > 8} {
        continue
      }
      set slack [driver_slack $net]
      if {$slack > $best_slack} {
        set best $net
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      set split [expr {$room == 0}]
      break
    }
    set forced 1
  }
  if {$best eq ""} {
    utl::error FLW 68 "no net of $token has room for another sink"
  }
  if {$forced || $best_slack < $tap_slack} {
    set index [llength $tap_buffers]
    set moved ""
    if {$split} {
      set moved_slack -1e9
      foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          continue
        }
        set slack [sink_slack $iterm]
        if {$slack > $moved_slack} {
          set moved $iterm
          set moved_slack $slack
        }
      }
      if {$moved eq ""} {
        utl::error FLW 69 "no sink of [$best getName] can move behind a tap buffer"
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "ramp_eco_tap_$index"]
    set buffered [odb::dbNet_create $block "ramp_eco_tap_net_$index"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[[[driver_of $best] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend tap_buffers $buffer
    lappend new_insts $buffer
    dict set tap_nets $token [$buffered getName]
    if {$moved ne ""} {
      set moved_name "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
      $moved disconnect
      $moved connect $buffered
      lappend tap_report [format "%s: %s, %.3f ns of setup slack, buffered; its sink %s (%.3f ns) moved behind the buffer" \
        $token [$best getName] $best_slack $moved_name $moved_slack]
    } else {
      lappend tap_report [format "%s: %s, %.3f ns of setup slack, buffered" $token [$best getName] $best_slack]
    }
  } else {
    dict set tap_nets $token [$best getName]
    lappend tap_report [format "%s: %s, %.3f ns of setup slack" $token [$best getName] $best_slack]
  }
}
set channel [open $out/taps.rpt w]
puts $channel [join $tap_report "\n"]
close $channel
puts [exec cat $out/taps.rpt]

# gate patch
foreach cell $plan_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "could not create $name"
  }
  dict for {pin net_name} $pins {
    if {[string index $net_name 0] eq "@"} {
      set net [$block findNet [dict get $tap_nets [string range $net_name 1 end]]]
    } else {
      set net [find_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
}
# STATUS bit 5 joins the read multiplexer at the gate input, of those that
# the plan found, with the most setup slack.
set best ""
set best_slack -1e9
foreach entry $plan_injections {
  lassign $entry name pin operation net_name
  set inst [find_inst $name]
  set slack [get_property [get_pins -quiet "[$inst getName]/$pin"] slack_max]
  if {$slack eq "INF"} {
    set slack 1e9
  }
  if {$slack > $best_slack} {
    set best $entry
    set best_slack $slack
  }
}
lassign $best name pin operation net_name
set iterm [[find_inst $name] findITerm $pin]
set original [$iterm getNet]
set joined [odb::dbNet_create $block ramp_eco_status_joined]
if {$operation eq "or"} {
  set join [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] ramp_eco_status_join]
  [$join findITerm A] connect $original
  [$join findITerm B] connect [find_net ramp_eco_status_or_info]
  [$join findITerm X] connect $joined
} else {
  set join [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] ramp_eco_status_join]
  [$join findITerm A] connect [find_net ramp_eco_status_or_info]
  [$join findITerm B_N] connect $original
  [$join findITerm Y] connect $joined
}
$iterm disconnect
$iterm connect $joined
lappend new_insts $join
set channel [open $out/taps.rpt a]
puts $channel [format "STATUS bit 5 term: %s at %s/%s, %.3f ns of setup slack" $operation $name $pin $best_slack]
close $channel

# INFO term
# The term's input is tied to the nearest tie cell of the wanted level that
# has room for another load, so that no cell is added.
lassign $plan_tie term_name term_pin level
set term [[find_inst $term_name] findITerm $term_pin]
lassign [location $term] term_x term_y
set tie_master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master} {
    set tie_net [[$inst findITerm [expr {$level ? "L_HI" : "L_LO"}]] getNet]
    if {$tie_net ne "NULL"} {
      lappend tie_nets $tie_net
    }
  }
}
set tie_net [nearest_net $tie_nets $term_x $term_y]
if {$tie_net eq "NULL"} {
  utl::error FLW 61 "no $tie_master net with room for the INFO term"
}
$term disconnect
$term connect $tie_net
puts "INFO term $term_name/$term_pin tied to [$tie_net getName]"

# netlist check
# The patched netlist must give every register the patched RTL's next state
# before anything is placed.
write_verilog $out/patched.v
if {[catch {exec python3 scripts/ramp_eco.py check $out/patched.v $::env(REFERENCE_NETLIST) $out/patched_check.rpt} message]} {
  puts $message
  utl::error FLW 62 "the patched netlist differs from the patched RTL's"
}
puts [exec cat $out/patched_check.rpt]

# places of the new cells
# Each new cell goes to the mean place of its pins on existing cells, the new
# flops after the gates that they feed and read.
proc place_at_pins {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [location $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}
set flops {}
set gates {}
foreach inst $new_insts {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } else {
    lappend gates $inst
  }
}
set channel [open $out/new_flops.txt w]
foreach flop $flops {
  puts $channel [$flop getName]
}
close $channel
foreach round {1 2} {
  foreach inst [concat $gates $flops] {
    if {$inst ni $tap_buffers} {
      place_at_pins $inst
    }
  }
}

# free sites
# Each new cell goes to the nearest place, within twenty rows of its own, where
# its sites hold only fill. Within five rows the final revision's new flop
# found room only 360 um from its gates in run 146, and its output, clock,
# reset and scan enable nets went over the transition limit. Those fill cells are taken out and the gaps that
# they leave are filled again, so that no other cell moves.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
}
proc scan_occupancy {} {
  global block rows occupancy
  set occupancy {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      continue
    }
    set fill [string match sg13g2_fill_* [[$inst getMaster] getName]]
    dict lappend occupancy $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] $fill]
  }
  dict for {y cells} $occupancy {
    dict set occupancy $y [lsort -integer -index 0 $cells]
  }
}
scan_occupancy

proc free_place {inst target_x target_y} {
  global rows occupancy
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_distance 1e18
  dict for {row_y row} $rows {
    if {abs($row_y - $target_y) > 20 * $height + $height / 2} {
      continue
    }
    lassign $row row_x site count orient
    set end [expr {$row_x + $site * $count}]
    set start $row_x
    set cells [expr {[dict exists $occupancy $row_y] ? [dict get $occupancy $row_y] : {}}]
    lappend cells [list $end $end "" 0]
    foreach cell $cells {
      lassign $cell x0 x1 name fill
      if {$fill} {
        continue
      }
      if {$x0 - $start >= $width} {
        set x [expr {min(max($target_x - $width / 2, $start), $x0 - $width)}]
        set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
        if {$x + $width <= $x0} {
          set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
          if {$distance < $best_distance} {
            set best [list $x $row_y $orient]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $best
}

proc take_place {inst target_x target_y} {
  global block occupancy removed_fill
  set place [free_place $inst $target_x $target_y]
  if {$place eq ""} {
    utl::error FLW 65 "no free sites near [$inst getName]"
  }
  lassign $place x y orient
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  set kept {}
  foreach cell [dict get $occupancy $y] {
    lassign $cell cx0 cx1 name fill
    if {$fill && $cx0 < $x1 && $cx1 > $x} {
      dict set removed_fill $name 1
      set fill_inst [$block findInst $name]
      if {$fill_inst ne "NULL"} {
        odb::dbInst_destroy $fill_inst
      }
    } else {
      lappend kept $cell
    }
  }
  lappend kept [list $x $x1 [$inst getName] 0]
  dict set occupancy $y [lsort -integer -index 0 $kept]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The new flops take their places first, so that their clock, reset and
# scan enable nets are chosen where they stand.
set removed_fill {}
foreach flop $flops {
  lassign [$flop getLocation] target_x target_y
  take_place $flop $target_x $target_y
}

# clock, reset and scan enable of the new flops
# Each takes the nearest net with fewer than eight sinks, so that no buffer
# is added: a leaf of the register tree whose clock passes no clock gate, a
# net of the core reset's tree (that of ramp_write[7]) and a net of scan_en's.
proc gated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set flop_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0 && [[tree_root $net] getName] ne "" && ![gated_leaf $net]} {
    lappend leaves $net
  }
}
set reference_flop [find_inst {registers.ramp_write[7]$_DFF_PN0_}]
set reset_nets [tree_nets [tree_root [[$reference_flop findITerm RESET_B] getNet]]]
set enable_nets [tree_nets [tree_root [[$reference_flop findITerm SCE] getNet]]]
foreach flop $flops {
  lassign [$flop getLocation] x y
  foreach {pin nets what} [list CLK $leaves "clock leaf" RESET_B $reset_nets "reset net" SCE $enable_nets "scan enable net"] {
    set net [nearest_net $nets $x $y]
    if {$net eq "NULL"} {
      utl::error FLW 63 "no $what with room for [$flop getName]"
    }
    [$flop findITerm $pin] connect $net
    puts "[$flop getName]/$pin on [$net getName] ([sink_count $net] sinks now)"
  }
}

# scan chains
# Chains are traced from scan_in through the scan data pins as the floorplan
# check traces them. Each new flop goes in between the two neighbours of a clk
# chain (0 to 6) that lie nearest it together, on a chain that takes no other
# new flop and is among the shortest of those left, so the chains stay within
# one flop of each other, and not after a chain's last flop, with a delay cell
# ahead of the next flop's scan input for shift hold. In run 146 the nearest
# flop alone had its next flop 900 um away, and the least added wire took a
# place inside a long hop, so that the new flop drove all of it.
proc chain_flops {number} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  for {set count 0} {$count < 10000} {incr count} {
    set next {}
    foreach tree_net [tree_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [[lindex $next 0] getInst]
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $chain
}
set chains {}
for {set number 0} {$number < 7} {incr number} {
  dict set chains $number [chain_flops $number]
}
set taken {}
set chain_report {}
set scan_delays 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  set shortest 1e9
  dict for {number chain} $chains {
    if {$number ni $taken} {
      set shortest [expr {min($shortest, [llength $chain])}]
    }
  }
  dict for {number chain} $chains {
    if {$number in $taken || [llength $chain] > $shortest} {
      continue
    }
    foreach member [lrange $chain 0 end-1] following [lrange $chain 1 end] {
      lassign [$member getLocation] mx my
      lassign [$following getLocation] fx fy
      set distance [expr {abs($mx - $x) + abs($my - $y) + abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best [list $number $member]
        set best_distance $distance
      }
    }
  }
  lassign $best number member
  lappend taken $number
  set chain [dict get $chains $number]
  set position [lsearch $chain $member]
  set next_flop [lindex $chain [expr {$position + 1}]]
  set next_input [$next_flop findITerm SCD]
  set feed [$next_input getNet]
  $next_input disconnect
  [$flop findITerm SCD] connect $feed
  set delay_net [odb::dbNet_create $block "ramp_eco_scan_net_$scan_delays"]
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] "ramp_eco_scan_delay_$scan_delays"]
  [$delay findITerm A] connect [[$flop findITerm Q] getNet]
  [$delay findITerm X] connect $delay_net
  $next_input connect $delay_net
  lassign [location $next_input] nx ny
  $delay setLocation $nx $ny
  $delay setPlacementStatus PLACED
  lappend new_insts $delay
  incr scan_delays
  lappend chain_report [format "chain %d: %s after %s, before %s (%.1f um to both)" $number [$flop getName] \
    [$member getName] [$next_flop getName] [expr {double($best_distance) / $dbu}]]
  dict set chains $number [linsert $chain [expr {$position + 1}] $flop]
}
set channel [open $out/chains.rpt w]
puts $channel [join $chain_report "\n"]
dict for {number chain} $chains {
  puts $channel "chain $number: [llength $chain] flops"
}
close $channel
puts [exec cat $out/chains.rpt]

# delay cells at the hold pins
set hold_cells 0
foreach name $hold_pins {
  set pin [get_pins $name]
  lassign [location [sta::sta_to_db_pin $pin]] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ramp_eco_hold_$hold_cells -net_name ramp_eco_hold_net_$hold_cells
  set hold_cell [[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst]
  puts "hold delay cell [$hold_cell getName] at $name"
  lappend new_insts $hold_cell
  incr hold_cells
}
puts "hold delay cells: $hold_cells"

foreach inst $new_insts {
  if {$inst in $flops} {
    continue
  }
  lassign [$inst getLocation] target_x target_y
  take_place $inst $target_x $target_y
}
puts "fill cells taken out: [dict size $removed_fill]"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
filler_placement -prefix ramp_eco_fill_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set channel [open $out/removed_fill.txt w]
puts $channel [join [lsort [dict keys $removed_fill]] "\n"]
close $channel

# moved cells
set moved {}
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    lappend moved [$inst getName]
  }
}

# nets whose pins changed
set after [net_footprints]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    lappend touched "$name (gone)"
  }
}
set channel [open $out/rerouted.txt w]
puts $channel [join [lsort $touched] "\n"]
close $channel
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1

set antenna_nets [check_antennas -report_file $out/antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  # The stock repair legalizes its diodes among the locked cells and fails
  # there (DPL-0036), so each diode takes the nearest sites that hold only
  # fill, as the new cells did, and its net is routed again.
  scan_occupancy
  global_route -start_incremental
  set diodes 0
  set net_name ""
  foreach line [split [exec cat $out/antenna.rpt] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
      continue
    }
    if {![regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      continue
    }
    set net [find_net [string map {\\ ""} $net_name]]
    set pin [[find_inst [string map {\\ ""} $inst_name]] findITerm $pin_name]
    lassign [location $pin] pin_x pin_y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ramp_eco_diode_${round}_$diodes]
    [$diode findITerm A] connect $net
    take_place $diode $pin_x $pin_y
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr diodes
  }
  puts "antenna diodes: $diodes"
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_antenna.rpt
  detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}
set drc_count 0
if {[file exists $out/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
}
if {$drc_count > 0} {
  lappend failures "$drc_count router markers"
}
if {$antenna_nets > 0} {
  lappend failures "$antenna_nets antenna nets"
}

global_connect
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}

# summary
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
set channel [open $out/summary.rpt w]
puts $channel "new cells (fill aside): $added"
puts $channel "fill cells taken out: [dict size $removed_fill]"
puts $channel "existing cells moved: [llength $moved] [lrange $moved 0 9]"
puts $channel "nets routed again: [llength $touched]"
puts $channel "router markers: $drc_count, antenna nets: $antenna_nets"
puts $channel "run time: [expr {[clock seconds] - $started}] s"
close $channel
puts [exec cat $out/summary.rpt]
if {[llength $moved] > 0} {
  lappend failures "existing cells moved: $moved"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if {[llength $failures] > 0} {
  write_db $out/$design.failed.odb
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 64 "ECO checks failed"
}

write_db $out/$design.odb
