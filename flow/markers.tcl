# Router markers left by the routed ECO, routed again in a session of its own
#
# A net that the detailed router had shorted to an SRAM's supply pins on
# Metal4 came back on the same guides in every round of the ECO (run 145: the
# final revision's tables.ring_wdata[30], whose global route ran 20 um into
# SRAM 3's outline on Metal4 and climbed to Metal5 there), also after a full
# global route inside the ECO's session. In a session of its own, a full
# global route with Metal4 closed over the SRAMs 1 um inside their outlines
# took it round them, and the detailed router then routed it clean. So here
# every net with a marker in the ECO's report loses its wire, every net is
# routed globally again with those closures, and the detailed router, which
# keeps the wires of all other nets, routes the marker nets on their new
# guides. The closures are taken out afterwards. With no marker the ECO's
# database passes on unchanged.

source flow/openroad.tcl

set out $build/markers
file mkdir $out

open_stage eco
set block [ord::get_db_block]

set report $build/eco/drc.rpt
set marker_nets {}
if {[file exists $report]} {
  foreach {all name} [regexp -all -inline {net:(\S+)} [exec cat $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marker_nets $name 1
    }
  }
}
puts "nets with a marker after the ECO: [dict size $marker_nets] [dict keys $marker_nets]"

set drc_count 0
set antenna_nets 0
if {[dict size $marker_nets] > 0} {
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set inset [ord::microns_to_dbu 1.0]
  set closures {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend closures [odb::dbObstruction_create $block $metal4 \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
  }
  foreach name [dict keys $marker_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal $global_route_layers
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion.rpt
  set_routing_layers -signal $signal_layers
  detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1

  # A net routed again here can break the antenna rule (run 146: the grade's
  # net16113 left this stage at a ratio of 262 on Metal3, against 200), so
  # it gets the ECO's antenna rounds, with the closures still in place. The
  # fill comes out for the diodes and goes back in after them.
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
  set antenna_rounds 0
  for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    if {$round == 1} {
      remove_fillers
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $out/antenna.rpt]
    set antenna_rounds $round
  }
  if {$antenna_rounds > 0} {
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose -report_file_name $out/check_placement.rpt
  }
  foreach closure $closures {
    odb::dbObstruction_destroy $closure
  }
  if {[file exists $out/drc.rpt]} {
    set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
  }
}
puts "markers stage: $drc_count router markers, $antenna_nets antenna nets"
set channel [open $out/drc_count.txt w]
puts $channel $drc_count
close $channel

write_db $out/$design.odb
