# Detailed routing and fill

source flow/openroad.tcl

set out $build/droute
file mkdir $out

open_stage route
set ::clock_tree_built 1
read_sdc $func_sdc
set failures {}

# detailed route
# Signals end at Metal5; TopMetal1 was only the global router's top layer.
set_routing_layers -signal $signal_layers
# In run 105 about 200 markers in strip A's lower channel outlasted the
# router's first dozen passes at two minutes a pass, so the router stops after
# 16 passes and sign-off judges what is left.
set_thread_count $threads
detailed_route \
  -droute_end_iter 16 \
  -output_drc $out/drc.rpt \
  -verbose 1
set drc_count 0
if {[file exists $out/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
}

# Markers left by the router are counted and judged at sign-off, so a dirty
# route still reaches the final database and the GDS.
puts "router DRC markers: $drc_count"
set drc_file [open $out/drc_count.txt w]
puts $drc_file $drc_count
close $drc_file
write_db $out/drt.odb

# antennas
# One round of antenna repair on the global route left 5 nets over the ratio
# in run 105. Nets still over it on the detailed routes get diodes and the
# router runs again on what changed, at most twice.
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 2} {incr round} {
  puts "antenna round $round: $antenna_nets nets"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route \
    -droute_end_iter 16 \
    -output_drc $out/drc.rpt \
    -verbose 1
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
}
set drc_count 0
if {[file exists $out/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
}
puts "after antenna repair: $antenna_nets antenna nets, $drc_count router markers"
set drc_file [open $out/drc_count.txt w]
puts $drc_file $drc_count
close $drc_file

# fill
# Plain fill only, since the decap cells break M1.b next to routed Metal1.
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
  utl::error FLW 41 "detailed routing checks failed"
}

write_db $out/$design.odb
