# Routed ECO: timing and electrical repair on the extracted routes

source flow/openroad.tcl

set out $build/eco
file mkdir $out

open_stage droute
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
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

proc sink_count_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# connections and places of every net's pins, to find what the repair touched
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

# parasitics of the detailed routes, scaled for each corner (extract.tcl)
read_spef -corner slow $out/slow.spef
read_spef -corner fast $out/fast.spef
report_corners $out/before.rpt
puts [exec cat $out/before.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/before_electrical.rpt

set_propagated_clock [all_clocks]

# clock gates with a slow output
# In the speed grade (ECO_GATE_BUFFERS) the router took the output of one stem
# shift gate around an SRAM: the gate, which has only a 1x size, drove 0.09 pF
# at 0.56 ns of slew, and its registers, which take the stem bits, clocked
# 0.51 ns after the mean arrival, over the 0.5 ns allowed at the ports (run
# 126). Such a gate gets an 8x buffer beside it for the whole branch. The
# gates are picked here, on the extracted routes.
set slow_gates {}
if {[info exists ::env(ECO_GATE_BUFFERS)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/GCLK"] slew_max]
    if {$slew ne "" && $slew > 0.3} {
      lappend slow_gates [$inst getName] $slew
    }
  }
}

set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {$slew ne "" && $slew > 0.18 && ![string match RM_* [$master getName]]} {
    lappend slow_clock_pins $pin $slew
  }
}

# SRAM clock taps (speed grade, ECO_SRAM_CLOCK_TAP)
# On the extracted routes of run 146 the grade's SRAMs 5 and 6 were clocked
# 0.6 ns after the registers that take their data, at the end of a chain of
# the tree's delay buffers whose long wires the global route had read 0.5 ns
# faster, and their read paths missed setup by 0.19 ns. An SRAM whose read
# paths have less setup slack than ECO_SRAM_CLOCK_TAP takes its clock from the
# earliest buffer output up that path that still arrives no sooner than
# 0.2 ns before the mean clock of its read registers. Its input paths lose
# that time, and they had 1.8 ns or more to spare there. The taps are picked
# here, on the extracted routes, and made after the repair, as the leaf
# buffers are.
set sram_taps {}
if {[info exists ::env(ECO_SRAM_CLOCK_TAP)]} {
  set tap_margin $::env(ECO_SRAM_CLOCK_TAP)
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set read_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "name=~A_DOUT*"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set read_slack [expr {min($read_slack, $slack)}]
      }
    }
    if {$read_slack >= $tap_margin} {
      continue
    }

    # mean clock arrival of the read registers
    set registers {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[$load_inst findITerm SCD] ne "NULL"} {
            dict set registers [$load_inst getName] 1
          } elseif {[regexp {^sg13g2_(buf|dly)} [[$load_inst getMaster] getName]]} {
            lappend nets [[$load_inst findITerm X] getNet]
          }
        }
      }
    }
    set sum 0.0
    foreach name [dict keys $registers] {
      set sum [expr {$sum + [get_property [get_pins -of_objects [get_cells $name] -filter "name==CLK"] arrival_max_rise]}]
    }
    set target [expr {$sum / max(1, [dict size $registers]) - 0.2}]

    # earliest buffer output up the clock path that arrives no sooner than the target
    set clock_iterm [$inst findITerm A_CLK]
    set net [$clock_iterm getNet]
    set tap ""
    set tap_arrival 0.0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        break
      }
      set arrival [get_property [get_pins -of_objects [get_cells [$driver_inst getName]] -filter "name==X"] arrival_max_rise]
      if {$arrival < $target} {
        break
      }
      if {$net ne [$clock_iterm getNet] && [sink_count_of $net] < 8} {
        set tap $net
        set tap_arrival $arrival
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    set clock_arrival [get_property [get_pins -of_objects $cell -filter "name==A_CLK"] arrival_max_rise]
    if {$tap eq ""} {
      puts [format "SRAM clock tap: %s, read slack %.3f ns, clock at %.3f ns, no earlier buffer output above %.3f ns" [$inst getName] $read_slack $clock_arrival $target]
      continue
    }
    puts [format "SRAM clock tap: %s, read slack %.3f ns, clock at %.3f ns, moves to %s at %.3f ns (read registers' mean less 0.2 ns: %.3f)" \
      [$inst getName] $read_slack $clock_arrival [$tap getName] $tap_arrival $target]
    lappend sram_taps [$inst getName] [$tap getName]
  }
}

proc make_sram_taps {} {
  global sram_taps failures
  set block [ord::get_db_block]
  foreach {name tap_name} $sram_taps {
    set tap [$block findNet $tap_name]
    if {$tap eq "NULL" || [sink_count_of $tap] >= 8} {
      lappend failures "SRAM clock tap $tap_name of $name is gone or full"
      continue
    }
    set clock_iterm [[$block findInst $name] findITerm A_CLK]
    $clock_iterm disconnect
    $clock_iterm connect $tap
    puts "SRAM clock of $name taken from $tap_name"
  }
  set sram_taps {}
}

# drivers of slow nets
# On the extracted routes the drivers of nets over the transition limit are
# sized up in place, since a new size leaves the net and its parasitics as
# they are. The repair below works on estimates, which read run 109's slow
# nets 0.2 to 0.4 ns faster than sign-off did (180 pins over 0.75 ns).
proc larger_master {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return ""
  }
  foreach next [list [expr {$size * 2}] [expr {$size * 4}]] {
    set name $stem$next
    if {$name in $dont_use} {
      continue
    }
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

proc upsize_slow_drivers {round {new_only 0}} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set name [$driver_inst getName]
      if {$new_only && [dict exists $::masters $name] && [dict get $::masters $name] eq [[$driver_inst getMaster] getName]} {
        continue
      }
      dict set drivers $name 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [larger_master [$inst getMaster]]
    if {$master ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
      incr resized
    }
  }
  puts "round $round: [dict size $drivers] drivers of slow nets, $resized sized up"
  return $resized
}

# repair
# The global route's guides are kept, so only the nets whose pins change or
# move are routed again.
set before [net_footprints]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
for {set round 1} {$round <= 3} {incr round} {
  if {[upsize_slow_drivers $round] == 0} {
    break
  }
}

# A net that the ECO routes again could cross an SRAM on Metal5 and drop to
# Metal4 inside its outline, onto its supply pins (run 143: up to 32 shorts on
# the grade, with boxes of up to 10 um closed around them). The global route
# gets no Metal5 over the SRAMs, and Metal4 is closed over them 1 um inside
# their outlines, until the routing is done.
set sram_blocks {}
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inset [ord::microns_to_dbu 1.0]
  lappend sram_blocks [odb::dbObstruction_create $block $metal4 \
    [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  set_global_routing_region_adjustment [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer Metal5 -adjustment 1.0
}

global_route -start_incremental

# The hold repair below keeps 0.05 ns, or ECO_HOLD_MARGIN. In the speed grade
# the extraction read the command register's paths into the coefficient shadow
# registers 0.065 ns shorter than the estimate there, which left +0.014 ns at
# the fast corner in sign-off (run 126), so its flow sets 0.1 ns.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

# SRAM clock taps before the repair (speed grade, ECO_HOLD_RECOVERY)
# With ECO_HOLD_RECOVERY the taps are made here, after the incremental global
# route has started, so that the repairs below see the SRAMs' new clocks: run
# 146 made them after the repair, whose hold cells ahead of SRAMs 5 and 6 were
# then no longer needed.
if {[info exists ::env(ECO_HOLD_RECOVERY)]} {
  make_sram_taps
}

# The repair estimates the nets it changes from their global routes. With
# only the SPEF read it fell back to wire-load models for them, and in run
# 108 it left a 400 um net on a 1x buffer at 1.6 ns of transition, so the
# repair works on the global routes' estimates, scaled as for sign-off.
source flow/rc.tcl
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "no global-route estimate ($message), placement estimate instead"
  estimate_parasitics -placement
}

# repair buffers on nets with router markers
# A buffer that an earlier repair left right under an SRAM's pin edge drove a
# net over two SRAMs, and the router shorted it to the SRAM's VDD pin in every
# pass (run 111). Such a buffer is taken out, so that the repair below buffers
# the net again from where its pins are now.
set marked_buffers {}
if {[file exists $build/droute/drc.rpt]} {
  foreach {all name} [regexp -all -inline {net:(\S+)} [exec cat $build/droute/drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(wire|place|rebuffer|split|fanout)\d+$} [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set marked_buffers [$inst getName] 1
    }
  }
}
# One at a time: the incremental global route can refuse a removal whose net
# it cannot join up again (GRT-0703), and that buffer then stays. The refusal
# can also come after the loads were moved to the input net, and in run 145 it
# left a buffer with no signal connections, so a buffer that drives nothing
# after a refusal is deleted. One whose input lost its driver while its
# output still has loads stops the stage.
proc other_pins {net iterm} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([$iterm getNet] eq $net ? 1 : 0)}]
}

proc settle_refused_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "repair buffer $name taken out despite the refusal"
    return
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set input_net [$input getNet]
  set output_net [$output getNet]
  set driven [expr {$input_net ne "NULL" && ([$input_net getFirstOutput] ne "NULL" || [llength [$input_net getBTerms]] > 0)}]
  set loads [other_pins $output_net $output]
  if {$driven && $loads > 0} {
    puts "repair buffer $name kept whole"
    return
  }
  if {$loads > 0} {
    error "repair buffer $name drives $loads pins but its input has no driver after the refused removal"
  }
  foreach iterm [list $input $output] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $iterm disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  puts "repair buffer $name drove nothing after the refused removal, deleted"
}

if {[dict size $marked_buffers] > 0} {
  puts "repair buffers on marked nets: [dict keys $marked_buffers]"
  foreach name [dict keys $marked_buffers] {
    if {[catch {remove_buffers $name} message]} {
      puts "repair buffer $name refused: $message"
      settle_refused_buffer $name
    } else {
      puts "repair buffer $name taken out"
    }
  }
}

# The repair skips nets that case analysis holds constant, which left the scan
# enable's tree over the transition limit (run 108), so the scan ports are
# freed while it runs.
if {[info exists ::env(BUFFER_CHAINS)]} {
  source flow/buffer_chains.tcl
  estimate_parasitics -global_routing
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[info exists ::env(BUFFER_CHAINS)]} {
  source flow/buffer_chains.tcl
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}

# The hold repair keeps eco_hold_margin (above).
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.05

# SRAM input hold
# The final revision ended at +0.008 ns on SRAM 4's write enable at the fast
# corner (run 117). The register that drives it hangs on the register tree and
# the SRAM on its own macro branch, and the extraction reads the register's
# branch 0.07 ns earlier than this stage's global-route estimate and the SRAM's
# only 0.02 ns earlier, so the pin lost 0.09 ns after the repair had left it at
# +0.075 (measured on run 117's database, see run 120). The speed grade's flow therefore sets ECO_SRAM_HOLD_MARGIN:
# every SRAM input below that margin on the estimate, with setup to spare, gets
# the kit's shortest delay cell at the pin.
if {[info exists ::env(ECO_SRAM_HOLD_MARGIN)]} {
  set sram_hold_margin $::env(ECO_SRAM_HOLD_MARGIN)
  set sram_hold_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern {A_ADDR* A_DIN* A_WEN A_REN A_MEN} {
      foreach pin [get_pins -quiet "[$inst getName]/$pattern"] {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $setup eq "INF" || $hold >= $sram_hold_margin || $setup < 0.5} {
          continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_sram_hold_$sram_hold_cells -net_name eco_sram_hold_net_$sram_hold_cells
        puts [format "SRAM input hold at %s: %.3f ns, setup %.3f ns" [get_full_name $pin] $hold $setup]
        incr sram_hold_cells
      }
    }
  }
  puts "SRAM input hold: $sram_hold_cells delay cells"
}

# hold cells with time to spare (speed grade, ECO_HOLD_RECOVERY)
# The tree's and the global route's hold repairs, and the one above, work on
# placement and global-route estimates. On the extracted routes of run 146
# about half of the grade's 1,049 delay cells sat on paths that kept 0.3 ns or
# more of hold slack at the fast corner, and the grade's routed utilization
# was 56.26%, over its 56%. So the extracted parasitics are read again here,
# and each delay cell whose paths then keep the hold margin with a 1x buffer
# in its place, or else with the smallest delay cell, takes it, one cell at a
# time, so that a chain of delay cells gives up only what it can. A swap only
# speeds paths up, and it is kept only if the worst hold slack of the whole
# design stays where it was just before (within 1 ps) or above the margin.
# The extracted parasitics stay with a net through a swap, whereas the
# global-route estimate re-estimated a swapped cell's nets from a route that
# no longer reached the moved pin and read hold 0.1 ns short in a trial. Nets
# that the repairs above made or split keep their estimates or have only part
# of their extracted parasitics, so the delay cells that this ECO added are
# judged partly on the estimate (run 147: 440 cells and 2,961 um2 without
# them, 663,161 um2 of cells before routing, 55.99%). The scan ports
# are freed while it runs, so the slack read covers shift and capture, and
# held at 0 again afterwards, as the constraints hold them.
if {[info exists ::env(ECO_HOLD_RECOVERY)]} {
  read_spef -corner slow $out/slow.spef
  read_spef -corner fast $out/fast.spef
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set dbu [$block getDbUnitsPerMicron]
  set recovered 0
  set recovered_area 0.0
  puts [format "hold recovery: worst hold slack %.3f ns before" [sta::worst_slack -min]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![string match sg13g2_dlygate4sd* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [get_pins $name/X]
    set hold [get_property $output slack_min]
    if {$hold eq "INF" || $hold < $eco_hold_margin} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set worst_hold [sta::worst_slack -min]
    foreach candidate {sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
      set candidate_master [[ord::get_db] findMaster $candidate]
      if {[$candidate_master getWidth] * [$candidate_master getHeight] >= $area} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
      set swapped_hold [get_property $output slack_min]
      set swapped_worst [sta::worst_slack -min]
      if {$swapped_hold ne "INF" && $swapped_hold >= $eco_hold_margin && $swapped_worst >= min($worst_hold, $eco_hold_margin) - 0.001} {
        set recovered_area [expr {$recovered_area + double($area - [$candidate_master getWidth] * [$candidate_master getHeight]) / ($dbu * $dbu)}]
        incr recovered
        break
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$master getName]] 0]
    }
  }
  puts [format "hold cells with time to spare: %d given a smaller cell, %.0f um2 recovered, worst hold slack %.3f ns after" \
    $recovered $recovered_area [sta::worst_slack -min]]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# registers with a slow clock edge
# A few leaf nets took long detours around the SRAMs in detailed routing (one
# of 290 um between its pins was routed over 1,060 um in run 111), and their
# registers saw up to 170 ps of clock transition at the typical corner against
# 150 ps. Each register whose clock pin passes 0.18 ns at the slow corner on
# the extracted routes, about 125 ps at the typical one, gets a leaf buffer
# beside it, so that the long net drives only the buffer's input. This comes
# after the repair, since the global-route estimate refused to run with the
# new clock nets unrouted (EST-0005). The pins are picked before the repair,
# on the extracted routes.
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach {pin slew} $slow_clock_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  puts [format "slow clock edge at %s: %.3f ns" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_leaf_$clock_buffers -net_name eco_leaf_net_$clock_buffers
  incr clock_buffers
}
puts "registers given a leaf buffer: $clock_buffers"

set gate_buffers 0
foreach {name slew} $slow_gates {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "slow clock gate output at %s: %.3f ns" $name $slew]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins "$name/GCLK"]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_gate_$gate_buffers -net_name eco_gate_net_$gate_buffers
  incr gate_buffers
}
puts "clock gates given an output buffer: $gate_buffers"

# clock nets over the fanout limit
# The tree builder left one gated root driving 16 tree buffers in the final
# revision (run 115's sign-off, against the kit's limit of 8), and 32 in run
# 145. Such a buffer gets twins of its size on the same input, so no level is
# added to the tree: the loads, in order from west to east, are cut into as
# few groups of at most 8 as there can be, the original keeps the first group
# and each other group gets a twin at its loads' centre.
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set original [$driver getInst]
  set input_net [[$original findITerm A] getNet]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set sorted [lsort -integer -index 0 $loads]
  for {set group 1} {$group < $groups} {incr group} {
    set moved [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set twin [odb::dbInst_create $block [$original getMaster] "eco_twin_$twins"]
    set twin_net [odb::dbNet_create $block "eco_twin_net_$twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    puts "clock net [$net getName]: [llength $loads] loads, [llength $moved] moved to [$twin getName]"
    incr twins
  }
  if {[sink_count_of $input_net] > 8} {
    lappend failures "clock net [$input_net getName] drives [sink_count_of $input_net] loads after the twins"
  }
}
puts "clock buffers given a twin: $twins"

make_sram_taps


# new and resized drivers, on placement estimates
# The repair's new buffers have no global route yet, so the estimate above
# gives their nets no wire: in run 145 a 1x fanout buffer that the repair had
# added drove 700 um at 1.27 ns of transition in sign-off. Their nets are
# estimated from placement here, and each new or resized driver whose net is
# then over the limit is sized up. This comes last before legalization, as
# insert_buffer stopped with EST-0104 after the estimate had changed kind.
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  if {[upsize_slow_drivers "new $round" 1] == 0} {
    break
  }
}

# Only new and resized cells may move in legalization, so that as few routed
# nets as possible are torn up (986 nets in the first trial, which left eight
# antenna nets behind).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [net_footprints]
set touched 0
set clock_nets {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}

# Nets that the detailed router left with a marker are routed again as well.
# A net that the router could not clear in its own passes came back the same
# way (run 111: a Metal4 short with an SRAM's VDD pin, in both routings), so
# the marker's box, widened by 1 um, is closed on its layer while the net is
# routed again.
proc marker_nets {report {margin 1.0}} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set sources ""
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
      continue
    }
    set signal 0
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name 1
        set signal 1
      }
    }
    set layer [$tech findLayer $layer_name]
    if {$signal && $layer ne "NULL"} {
      lappend ::marker_blocks [odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
        [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
    }
  }
  return $nets
}

# A net whose wire is destroyed keeps its global route, so the router takes
# the same way again. A net with a marker is also given a new global route:
# one of its pins is taken off and put back, which makes the incremental
# global route route it again.
proc new_global_route {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

set ::marker_blocks {}
set marker_nets [marker_nets $build/droute/drc.rpt]
puts "router markers of the detailed route: [dict size $marker_nets] nets, [llength $::marker_blocks] boxes closed"
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
  new_global_route $net
}
puts "ECO: $touched nets to route again, [llength $clock_nets] of them clock nets: $clock_nets"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "ECO: standard cell area before routing %.0f um2" $cell_area]
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# detailed route of the touched nets
set_routing_layers -signal $signal_layers
detailed_route \
  -droute_end_iter 16 \
  -output_drc $out/drc.rpt \
  -verbose 1
foreach obstruction $::marker_blocks {
  odb::dbObstruction_destroy $obstruction
}

# more rounds for nets that still have a marker, each with wider boxes
# closed around the markers (run 143: shorts with an SRAM's supply pins on
# Metal4 came back with 1 um). Each round routes every net globally again with
# Metal4 closed over the SRAMs; only the marker nets have lost their wires, so
# the detailed router routes only those. In run 145 this gave the final
# revision's marker net its old guides again in this session; the markers
# stage (flow/markers.tcl), a session of its own, cleared it.
foreach margin {1.0 4.0 10.0} {
  set ::marker_blocks {}
  set marker_nets [marker_nets $out/drc.rpt $margin]
  if {[dict size $marker_nets] == 0} {
    break
  }
  puts "router markers of the ECO route: [dict size $marker_nets] nets, routed again with $margin um boxes"
  foreach name [dict keys $marker_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $global_route_layers
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion_markers.rpt
  set_routing_layers -signal $signal_layers
  detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1
  foreach obstruction $::marker_blocks {
    odb::dbObstruction_destroy $obstruction
  }
}

# The antenna repair routes its diodes' nets in an incremental global route,
# which marks the guides congested where the marker rounds above left
# overflow, and the detailed router then refused them (DRT-0352, the grade in
# run 147), so it may leave congestion there.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  if {[catch {detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1} message]} {
    lappend failures "antenna round $round: $message"
    break
  }
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}
foreach obstruction $sram_blocks {
  odb::dbObstruction_destroy $obstruction
}
set drc_count 0
if {[file exists $out/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
}
puts "ECO: $antenna_nets antenna nets, $drc_count router markers"
set drc_file [open $out/drc_count.txt w]
puts $drc_file $drc_count
close $drc_file

# fill
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}

if {[llength $failures] > 0} {
  write_db $out/$design.failed.odb
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 42 "ECO checks failed"
}

write_db $out/$design.odb
