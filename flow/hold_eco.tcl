# Hold on the routed database (ROUTED_HOLD_MARGIN), after the markers stage
#
# The routed ECO judges hold on the extraction of the detailed route and on
# estimates, and the branches that it routes anew have no extracted wire
# there. In run 147 the grade's SRAM clock taps drew a new branch to SRAM 5's
# clock pin that reached it at 0.32 ns of transition at the fast corner, which
# raised the SRAM's hold time to 0.55 ns, and its address inputs missed hold by
# up to 0.21 ns in sign-off. This stage reads the parasitics extracted from the
# markers stage's database in a session of their own, puts a delay cell in
# front of each endpoint pin with less hold slack than the margin (and setup
# to spare), legalizes only the new cells, routes the changed nets and writes
# the markers stage's database again.

source flow/openroad.tcl

set out $build/markers
set spef_dir $out/hold/eco
set margin $::env(ROUTED_HOLD_MARGIN)

open_stage markers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef
set_propagated_clock [all_clocks]
set failures {}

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

# hold endpoints below the margin, in capture and in shift
proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    set slack [expr {[$path slack] * 1e9}]
    set name [get_full_name $pin]
    if {![dict exists $endpoints $name] || [lindex [dict get $endpoints $name] 1] > $slack} {
      dict set endpoints $name [list $pin $slack]
    }
  }
  return $endpoints
}

unset_case_analysis [get_ports {scan_en scan_mode}]
puts [format "routed hold: worst hold slack %.3f ns, margin %.3f ns" [sta::worst_slack -min] $margin]

set before [net_footprints]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Each endpoint pin below the margin gets a delay cell in front of it: the
# kit's shortest for a need of up to 0.1 ns, the longest otherwise, and again
# in the next round while the pin stays below (three rounds at most). A pin
# with less than 0.5 ns of setup slack stops the stage; an output port is
# left to its port budget.
# More than 50 pins below the margin means that the timing read here is not
# that of the routed database (a first trial read the constraints before the
# clock tree flag and found 281 pins at down to -1.8 ns), so the stage stops.
set endpoints [hold_endpoints $margin]
if {[dict size $endpoints] > 50} {
  utl::error FLW 44 "routed hold: [dict size $endpoints] endpoints below the margin, worst [format %.3f [sta::worst_slack -min]] ns; the timing is not that of the routed database"
}
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [hold_endpoints $margin]
  if {[dict size $endpoints] == 0} {
    break
  }
  # setup slack as sign-off's capture mode reads it: with the scan ports free
  # the mixed modes gave SRAM 5's A_MEN -14.8 ns in a trial
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set setups {}
  dict for {name found} $endpoints {
    set pin [lindex $found 0]
    if {![$pin is_top_level_port]} {
      dict set setups $name [get_property $pin slack_max]
    }
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set round_added 0
  dict for {name found} $endpoints {
    lassign $found pin slack
    if {[$pin is_top_level_port]} {
      # an output port: its hold is the port budget's, which sign-off judges
      if {$round == 1} {
        puts [format "output port %s at %.3f ns left to the port budget" $name $slack]
      }
      continue
    }
    set setup [dict get $setups $name]
    set need [expr {$margin - $slack}]
    if {$setup ne "INF" && $setup < $need + 0.5} {
      lappend failures "routed hold: $name ([format %.3f $slack] ns) has only [format %.3f $setup] ns of setup slack"
      continue
    }
    set cell [expr {$need <= 0.1 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name routed_hold_$added -net_name routed_hold_net_$added
    puts [format "round %d: %s at %.3f ns (setup %s) gets %s" $round $name $slack $setup $cell]
    incr added
    incr round_added
  }
  if {$round_added == 0} {
    break
  }
}
puts [format "routed hold: %d delay cells added, worst hold slack %.3f ns (new nets without extracted wires)" \
  $added [sta::worst_slack -min]]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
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
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "routed hold: $touched nets to route again"

# The SRAMs are closed on Metal4 and kept free of Metal5 in the global route
# while the nets are routed, as in the routed ECO.
set sram_blocks {}
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set inset [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend sram_blocks [odb::dbObstruction_create $block $metal4 \
    [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/hold/congestion.rpt
set_routing_layers -signal $signal_layers
detailed_route -droute_end_iter 16 -output_drc $out/hold/drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $out/hold/antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  detailed_route -droute_end_iter 16 -output_drc $out/hold/drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $out/hold/antenna.rpt]
}
foreach obstruction $sram_blocks {
  odb::dbObstruction_destroy $obstruction
}
set drc_count 0
if {[file exists $out/hold/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/hold/drc.rpt]]
}
puts "routed hold: $drc_count router markers, $antenna_nets antenna nets"
if {$drc_count > 0} {
  lappend failures "routed hold: $drc_count router markers"
}
if {$antenna_nets > 0} {
  lappend failures "routed hold: $antenna_nets antenna nets"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement -verbose -report_file_name $out/hold/check_placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}

if {[llength $failures] > 0} {
  write_db $out/hold/$design.failed.odb
  foreach failure $failures {
    puts "FAILED $failure"
  }
  utl::error FLW 43 "routed hold checks failed"
}
write_db $out/$design.odb
