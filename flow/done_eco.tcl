# Metal-only ECO on the tapeout database: the crossfade-done flag (STATUS bit
# 6, RAMP_DONE) and INFO at revision 3, built from spare cells
#
# No cell is added, removed, moved or resized. Spare inputs leave their tie
# nets for the nets of the change, the used spare flop joins a clock leaf, a
# reset net, a scan enable net and a clk chain, and the tapped functions come
# from existing nets found by query (ECO_PLAN). The stage writes the rewired
# DEF and the nets whose pins changed; flow/hold_route.tcl routes only those.

source flow/openroad.tcl

set out $build/eco
file mkdir $out
set started [clock seconds]

read_libraries
read_db $::env(TAPEOUT_DB)
set ::clock_tree_built 1
read_constraints $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(TAPEOUT_DIR)/slow.spef
read_spef -corner fast $::env(TAPEOUT_DIR)/fast.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set tap_slack $::env(ECO_TAP_SLACK)
set hold_floor $::env(ECO_HOLD_FLOOR)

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

# nets that a metal change must not reroute
# A net with wiring on Metal5 or above is never tapped or rewired, so that
# those masks stay as taped out (scripts/def_layers.py lists them).
set held_layer_nets {}
foreach name [split [exec python3 scripts/def_layers.py $::env(TAPEOUT_DIR)/$design.def Metal5 TopMetal1 TopMetal2] "\n"] {
  if {$name ne ""} {
    dict set held_layer_nets $name 1
  }
}
puts "nets with wiring on Metal5 or above: [dict size $held_layer_nets]"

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
  if {![string match done_eco_* $name]} {
    utl::error FLW 80 "no net $name"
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
  utl::error FLW 81 "no cell $name"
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

proc movable {net} {
  return [expr {![dict exists $::held_layer_nets [$net getName]]}]
}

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

# the nearest net of a list with room for one more sink and no wiring on
# held layers, by the mean place of its sinks
proc nearest_net {nets x y} {
  set best "NULL"
  set best_distance 1e18
  foreach net $nets {
    if {[sink_count $net] >= 8 || ![movable $net]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [location $iterm] px py
        incr sum_x $px
        incr sum_y $py
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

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
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set footprints [$net getName] [lsort $pins]
  }
  return $footprints
}

set before [net_footprints]
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# route distance
# Spares are ranked by a route around the SRAM strips, which block Metal1 to
# Metal4: a breadth-first search on a 10 um grid with the SRAMs taken out.
set grid [expr {10 * $dbu}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $grid + 1}]
set grid_rows [expr {[$die yMax] / $grid + 1}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $grid}]} {$column <= [$box xMax] / $grid} {incr column} {
    for {set row [expr {[$box yMin] / $grid}]} {$row <= [$box yMax] / $grid} {incr row} {
      dict set blocked "$column $row" 1
    }
  }
}

proc distances_from {x y} {
  global grid columns grid_rows blocked
  set start [list [expr {$x / $grid}] [expr {$y / $grid}]]
  set distance [dict create $start 0]
  set front [list $start]
  while {[llength $front] > 0} {
    set next {}
    foreach node $front {
      lassign $node column row
      set here [dict get $distance $node]
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
        lassign $neighbour nc nr
        if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $grid_rows} {
          continue
        }
        if {[dict exists $distance $neighbour] || [dict exists $blocked $neighbour]} {
          continue
        }
        dict set distance $neighbour [expr {$here + 1}]
        lappend next $neighbour
      }
    }
    set front $next
  }
  return $distance
}

proc route_distance {distances x y} {
  global grid
  set node [list [expr {$x / $grid}] [expr {$y / $grid}]]
  if {[dict exists $distances $node]} {
    return [dict get $distances $node]
  }
  return 1e6
}

# spares
# A spare is free while its inputs are all on its cluster's tie nets.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_tie} $master]} {
    continue
  }
  if {![regexp {^sg13g2_(sdfrbpq|nand2|nor2|inv|a21oi|o21ai|mux2|buf|dlygate4sd1)_} $master -> kind]} {
    continue
  }
  if {$kind eq "sdfrbpq"} {
    set kind flop
  } elseif {$kind eq "dlygate4sd1"} {
    set kind delay
  }
  set cluster [lindex [split $name _] 1]
  dict lappend spares $cluster [list $inst $kind]
}
puts "spare clusters: [dict size $spares]"
if {[dict size $spares] == 0} {
  utl::error FLW 82 "no spare cells in the tapeout database"
}
set used {}

proc cluster_place {cluster} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach entry [dict get $::spares $cluster] {
    lassign [[lindex $entry 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# clusters by their summed route distance from a list of places
proc clusters_near {points} {
  set tables {}
  foreach point $points {
    lappend tables [distances_from {*}$point]
  }
  set ranked {}
  foreach cluster [dict keys $::spares] {
    lassign [cluster_place $cluster] x y
    set total 0
    foreach table $tables {
      set total [expr {$total + [route_distance $table $x $y]}]
    }
    lappend ranked [list $cluster $total]
  }
  return [lsort -real -index 1 $ranked]
}

proc take_spare {ranked kind} {
  foreach entry $ranked {
    set cluster [lindex $entry 0]
    foreach spare [dict get $::spares $cluster] {
      lassign $spare inst spare_kind
      if {$spare_kind eq $kind && ![dict exists $::used [$inst getName]]} {
        dict set ::used [$inst getName] $cluster
        return $inst
      }
    }
  }
  utl::error FLW 83 "no free spare $kind"
}

# A spare's input leaves its tie net for a net of the change.
# The spare gates are dont_touch, which odb enforces on connections, so the
# mark is lifted for the edit and set again.
proc rewire {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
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

# taps
# Each tapped function takes the candidate net with the most setup slack at
# its driver among those with room for its new loads and no wiring on held
# layers. None may have less than ECO_TAP_SLACK.
source $::env(ECO_PLAN)
set tap_uses {}
foreach role $plan_roles {
  foreach {pin net_name} [lindex $role 2] {
    if {[string index $net_name 0] eq "@"} {
      dict incr tap_uses [string range $net_name 1 end]
    }
  }
}
if {[llength $plan_info] > 0} {
  lassign $plan_info info_name info_pin info_token
  dict incr tap_uses $info_token
}
set tap_nets {}
set tap_report {}
set tap_inverters {}
dict for {token nets} $plan_taps {
  if {![dict exists $tap_uses $token]} {
    continue
  }
  set best ""
  set best_slack -1e9
  foreach name $nets {
    set net [find_net $name]
    if {[sink_count $net] + [dict get $tap_uses $token] > 8 || ![movable $net]} {
      continue
    }
    set slack [driver_slack $net]
    if {$slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  # Without a usable net of its own polarity, a function is taken from the
  # other polarity through a spare inverter.
  set inverted_from ""
  if {$best eq ""} {
    set function [string range $token 0 end-1]
    set other [expr {[string index $token end] eq "+" ? "-" : "+"}]
    foreach candidate [dict get $plan_candidates $function] {
      lassign $candidate name sign
      if {$sign ne $other} {
        continue
      }
      set net [find_net $name]
      if {[sink_count $net] + 1 > 8 || ![movable $net]} {
        continue
      }
      set slack [driver_slack $net]
      if {$slack > $best_slack} {
        set best $net
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      utl::error FLW 84 "no net of $function has room and no held wiring"
    }
    set inverted_from $best
    set best [find_net "done_eco_${function}_tap"]
    dict set tap_inverters $token $inverted_from
  }
  if {$best_slack < $tap_slack} {
    lappend failures [format "tap %s: %s has only %.3f ns of setup slack" $token [$best getName] $best_slack]
  }
  dict set tap_nets $token $best
  if {$inverted_from ne ""} {
    lappend tap_report [format "%s: %s through a spare inverter, %.3f ns of setup slack, %d sinks before" $token [$inverted_from getName] $best_slack [sink_count $inverted_from]]
  } else {
    lappend tap_report [format "%s: %s, %.3f ns of setup slack, %d sinks before" $token [$best getName] $best_slack [sink_count $best]]
  }
}

# read terms
# STATUS bit 6, and INFO bit 4 where the plan adds a term, join the read
# multiplexer at the gate input, of those that the plan checked, with the most
# setup slack on a net without held wiring.
set joins {}
foreach bit {6 4} {
  set best ""
  set best_slack -1e9
  foreach entry $plan_injections {
    lassign $entry entry_bit name pin operation net_name
    if {$entry_bit != $bit} {
      continue
    }
    set inst [find_inst $name]
    if {![movable [[$inst findITerm $pin] getNet]]} {
      continue
    }
    set slack [get_property [get_pins -quiet "[$inst getName]/$pin"] slack_max]
    if {$slack eq "INF"} {
      set slack 1e9
    }
    if {$slack > $best_slack} {
      set best $entry
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    if {$bit == 6} {
      utl::error FLW 85 "no place for the bit 6 term"
    }
    continue
  }
  lassign $best entry_bit name pin operation net_name
  if {$best_slack < $tap_slack} {
    lappend failures [format "bit %d term at %s/%s has only %.3f ns of setup slack" $bit $name $pin $best_slack]
  }
  lappend tap_report [format "bit %d term: %s at %s/%s, %.3f ns of setup slack" $bit $operation $name $pin $best_slack]
  set iterm [[find_inst $name] findITerm $pin]
  dict set joins $bit [list $iterm $operation [[$iterm getNet] getName]]
}

# clusters of the change
set tap_points {}
dict for {token net} $tap_nets {
  if {[dict exists $tap_inverters $token]} {
    set net [dict get $tap_inverters $token]
  }
  lappend tap_points [location [driver_of $net]]
}
dict for {bit join} $joins {
  lappend tap_points [location [lindex $join 0]]
}
set ranked [clusters_near $tap_points]
puts "nearest clusters: [lrange $ranked 0 4]"

# inverters of taps taken from the other polarity
dict for {token source} $tap_inverters {
  set inverter [take_spare $ranked inv]
  rewire $inverter A $source
  rewire $inverter Y [dict get $tap_nets $token]
  puts "tap $token: [$inverter getName] in cluster [dict get $used [$inverter getName]] inverts [$source getName]"
}

# gate change
# The placeholders of a read term resolve by the operation at the place
# found: an OR on an active-high net, a mask on an active-low one.
set placeholders {}
dict for {bit join} $joins {
  lassign $join iterm operation net_name
  if {$operation eq "or"} {
    dict set placeholders %JOINED$bit $net_name
    dict set placeholders %OR$bit done_eco_term${bit}_n
    dict set placeholders %INVERTED$bit done_eco_term${bit}_n
    dict set placeholders %OUTPUT$bit done_eco_joined$bit
  } else {
    dict set placeholders %JOINED$bit done_eco_joined${bit}_inverted
    dict set placeholders %OR$bit done_eco_joined$bit
    dict set placeholders %INVERTED$bit $net_name
    dict set placeholders %OUTPUT$bit done_eco_joined${bit}_inverted
  }
}
set role_cells {}
set flop ""
foreach role $plan_roles {
  lassign $role role_name kind pins
  set inst [take_spare $ranked $kind]
  dict set role_cells $role_name $inst
  if {$kind eq "flop"} {
    set flop $inst
  }
  dict for {pin net_name} $pins {
    if {[dict exists $placeholders $net_name]} {
      set net_name [dict get $placeholders $net_name]
    }
    if {[string index $net_name 0] eq "@"} {
      set net [dict get $tap_nets [string range $net_name 1 end]]
    } else {
      set net [find_net $net_name]
    }
    if {$kind eq "flop"} {
      set pin [dict get {D D Q Q} $pin]
    }
    rewire $inst $pin $net
  }
  puts "role $role_name ($kind): [$inst getName] in cluster [dict get $used [$inst getName]]"
}
dict for {bit join} $joins {
  set iterm [lindex $join 0]
  $iterm disconnect
  $iterm connect [find_net done_eco_joined$bit]
}

# INFO term tied by revision 2, where the plan ties it back
if {[llength $plan_info] > 0} {
  set info_term [[find_inst $info_name] findITerm $info_pin]
  set info_before [[$info_term getNet] getName]
  $info_term disconnect
  $info_term connect [dict get $tap_nets $info_token]
  lappend tap_report "INFO term $info_name/$info_pin moved from $info_before to [[dict get $tap_nets $info_token] getName]"
}

# clock, reset and scan enable of the used flop
# Each is the nearest net with fewer than eight sinks, since a metal change
# cannot add a buffer: an ungated leaf of the register tree, a net of the core
# reset's tree (that of ramp_active) and a net of scan_en's tree.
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
  if {$flop_sinks > 0 && ![gated_leaf $net]} {
    lappend leaves $net
  }
}
set reference_flop [find_inst [lindex [lsearch -inline -all [lmap inst [$block getInsts] {$inst getName}] {registers.ramp_active$*}] 0]]
set reset_nets [tree_nets [tree_root [[$reference_flop findITerm RESET_B] getNet]]]
set enable_nets [tree_nets [tree_root [[$reference_flop findITerm SCE] getNet]]]
lassign [$flop getLocation] flop_x flop_y
set hookup {}
foreach {pin nets what} [list CLK $leaves "clock leaf" RESET_B $reset_nets "reset net" SCE $enable_nets "scan enable net"] {
  set net [nearest_net $nets $flop_x $flop_y]
  if {$net eq "NULL"} {
    utl::error FLW 86 "no $what with room for [$flop getName]"
  }
  rewire $flop $pin $net
  lappend hookup "[$flop getName]/$pin on [$net getName] ([sink_count $net] sinks now)"
}

# scan chain
# The flop joins the shortest clk chain after its nearest flop (not the
# chain's last), with a spare delay cell ahead of the next flop's scan input
# for shift hold, as revision 2's flops have.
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
    set member [[lindex $next 0] getInst]
    lappend chain $member
    set net [[$member findITerm Q] getNet]
  }
  return $chain
}
set chains {}
set shortest 1e9
for {set number 0} {$number < 7} {incr number} {
  set chain [chain_flops $number]
  dict set chains $number $chain
  set shortest [expr {min($shortest, [llength $chain])}]
}
set best ""
set best_distance 1e18
dict for {number chain} $chains {
  if {[llength $chain] != $shortest} {
    continue
  }
  foreach member [lrange $chain 0 end-1] {
    set next_flop [lindex $chain [expr {[lsearch $chain $member] + 1}]]
    set feed [[$next_flop findITerm SCD] getNet]
    if {![movable $feed] || [sink_count $feed] >= 8} {
      continue
    }
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $flop_x) + abs($my - $flop_y)}]
    if {$distance < $best_distance} {
      set best [list $number $member $next_flop]
      set best_distance $distance
    }
  }
}
lassign $best chain_number member next_flop
set chain [dict get $chains $chain_number]
set next_input [$next_flop findITerm SCD]
set feed [$next_input getNet]
rewire $flop SCD $feed
set delay [take_spare [list [list [dict get $used [$flop getName]] 0]] delay]
set delay_net [find_net done_eco_scan]
$next_input disconnect
rewire $delay A [[$flop findITerm Q] getNet]
rewire $delay X $delay_net
$next_input connect $delay_net
set chain_report [format "chain %d: %s after %s (%.1f um), then %s through %s" $chain_number [$flop getName] \
  [$member getName] [expr {double($best_distance) / $dbu}] [$next_flop getName] [$delay getName]]
dict set chains $chain_number [linsert $chain [expr {[lsearch $chain $member] + 1}] $flop]

# hold at the new flop
# The session's own timing, with the new nets unrouted, decides whether the
# flop's data input takes a spare delay cell.
set hold_report {}
set data_pin [get_pins "[$flop getName]/D"]
set hold [get_property $data_pin slack_min]
if {$hold ne "INF" && $hold < $hold_floor} {
  set hold_cell [take_spare [list [list [dict get $used [$flop getName]] 0]] delay]
  set data_net [[$flop findITerm D] getNet]
  set held_net [find_net done_eco_next_held]
  [$flop findITerm D] disconnect
  rewire $hold_cell A $data_net
  rewire $hold_cell X $held_net
  [$flop findITerm D] connect $held_net
  lappend hold_report [format "hold at %s/D: %.3f ns, delay cell %s" [$flop getName] $hold [$hold_cell getName]]
} else {
  lappend hold_report [format "hold at %s/D: %s ns, no delay cell" [$flop getName] $hold]
}

# reports
set channel [open $out/taps.rpt w]
puts $channel [join $tap_report "\n"]
puts $channel [join $hookup "\n"]
puts $channel $chain_report
dict for {number chain} $chains {
  puts $channel "chain $number: [llength $chain] flops"
}
puts $channel [join $hold_report "\n"]
close $channel
puts [exec cat $out/taps.rpt]

set channel [open $out/spares_used.rpt w]
dict for {name cluster} $used {
  puts $channel "$name [dict get $masters $name] cluster $cluster"
}
close $channel
set channel [open $out/used_flop.txt w]
puts $channel [$flop getName]
close $channel

# netlist check
write_verilog $out/patched.v
if {[catch {exec python3 scripts/done_eco.py check $out/patched.v $::env(REFERENCE_NETLIST) [$flop getName] $out/patched_check.rpt} message]} {
  puts $message
  utl::error FLW 87 "the rewired netlist differs from revision 3's"
}
puts [exec cat $out/patched_check.rpt]

# nothing placed anew
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend changed_cells "$name added"
  } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells "$name moved or resized"
  }
}
if {[llength $changed_cells] > 0 || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $places]} {
  lappend failures "cells changed: [lrange $changed_cells 0 9]"
}

# nets whose pins changed
set after [net_footprints]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  lappend touched $name
  if {[dict exists $held_layer_nets $name]} {
    lappend failures "net $name has wiring on held layers and changed pins"
  }
}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    lappend failures "net $name is gone"
  }
}
set channel [open $out/route_nets.txt w]
puts $channel [join [lsort $touched] "\n"]
close $channel
puts "nets whose pins changed: [llength $touched]"

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $out/summary.rpt w]
puts $channel "spares used: [dict size $used]"
puts $channel "nets whose pins changed: [llength $touched]"
puts $channel "cells added, removed, moved or resized: [llength $changed_cells]"
puts $channel "edit time: [expr {[clock seconds] - $started}] s"
close $channel
puts [exec cat $out/summary.rpt]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 88 "ECO checks failed"
}

write_def $out/patched.def
