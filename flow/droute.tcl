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
# About 200 markers in strip A's lower channel outlast the router's first
# dozen passes, and each later pass costs two minutes, so the router stops
# after 16 passes and sign-off judges what is left.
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
check_antennas -report_file $out/antenna.rpt
write_db $out/drt.odb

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
