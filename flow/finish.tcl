# Final database, DEF, netlists, parasitics, routed timing and utilization

source flow/openroad.tcl

set out $build/final
file mkdir $out

open_stage markers
set block [ord::get_db_block]

# The database and the DEF are written before extraction, which drops the
# router's patches from the session.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/$design.power.v

# parasitics
# One extraction at nominal RC, scaled to 1.12 times its capacitance for the
# slow corner and 0.88 times for the fast one, as sign-off takes them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/$design.spef
exec python3 scripts/scale_spef.py $out/$design.spef $out/slow.spef 1.12
exec python3 scripts/scale_spef.py $out/$design.spef $out/fast.spef 0.88
read_spef -corner slow $out/slow.spef
read_spef -corner fast $out/fast.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# routed timing
set timing $out/timing.rpt
set channel [open $timing w]
foreach corner {slow fast} {
  foreach check {max min} {
    set worst [sta::worst_slack -$check -scene $corner]
    set total [sta::total_negative_slack -$check -scene $corner]
    puts $channel [format "%-5s %s worst %8.3f ns  total %10.3f ns" $corner [dict get {max setup min hold} $check] $worst $total]
  }
}
close $channel
puts [exec cat $timing]
set paths $out/paths.rpt
report_clock_skew -setup > $paths
report_clock_skew -hold >> $paths
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $paths
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $paths
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} >> $paths
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# utilization
# Placed standard cells with the tree, repair buffers and diodes, without
# fill, over the core area that the SRAMs leave free.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out/utilization.rpt w]
puts $report [format "core area        %10.0f um2" $core_area]
puts $report [format "SRAM area        %10.0f um2" $macro_area]
puts $report [format "cell area        %10.0f um2" $cell_area]
puts $report [format "fill area        %10.0f um2" $fill_area]
puts $report [format "utilization      %10.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report
puts [exec cat $out/utilization.rpt]
report_cell_usage -file $out/cells.rpt

# picture
if {[catch {save_image -resolution 1.0 $out/route.png} message]} {
  puts "no picture: $message"
}
