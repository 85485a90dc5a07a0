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

# repair
# The global route's guides are kept, so only the nets whose pins change or
# move are routed again.
set before [net_footprints]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# The repair skips nets that case analysis holds constant, which left the scan
# enable's tree over the transition limit (run 108), so the scan ports are
# freed while it runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05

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
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# detailed route of the touched nets
set_routing_layers -signal $signal_layers
detailed_route \
  -droute_end_iter 16 \
  -output_drc $out/drc.rpt \
  -verbose 1
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  if {[catch {detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1} message]} {
    lappend failures "antenna round $round: $message"
    break
  }
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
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
