# Scan: flop swap, a first placement, and eight chains stitched by location

source flow/openroad.tcl
source scripts/scan_chains.tcl

set out $build/scan
file mkdir $out

open_stage pdn
set block [ord::get_db_block]

# The kit's scan flops keep the reset and both outputs of the plain ones.
# This is done on the database, since the tool's own scan_replace crashes on
# this kit once the power grid exists.
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set swapped [swap_scan_flops $block $scan_map]
puts "swapped $swapped flops for scan flops"

# first placement, for the chain order only
global_placement -density 0.62

# flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_map]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk {
      lappend core_flops $inst
    }
    ring_clk {
      lappend ring_flops $inst
    }
    default {
      utl::error FLW 10 "[$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
  }
}

# chains 0 to 6 on clk, balanced, chain 7 on ring_clk
set band [ord::microns_to_dbu 30.0]
set first_stages {{pointer_sync\.meta} {_reset\.stages\\?\[0}}
set chains [balanced_runs $core_flops 7]
lappend chains $ring_flops

set scan_en [[$block findBTerm scan_en] getNet]
set report [open $out/chains.rpt w]
for {set number 0} {$number < 8} {incr number} {
  set chain [keep_off_end [snake_order [lindex $chains $number] $band] $first_stages]
  stitch_chain $block $chain $number $scan_en
  puts $report "chain $number: [llength $chain] flops, [expr {$number == 7 ? "ring_clk" : "clk"}]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts [format "chain %d: %d flops" $number [llength $chain]]
}
close $report

global_connect
write_db $out/$design.odb
