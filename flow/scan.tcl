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

# read registers at their SRAM
# Left to the placer, the read registers were drawn toward the tree in the
# column, up to 350 um from their SRAM, and the read data of strip A's lower
# pair then crossed the SRAMs in global routing. Each register is put in
# front of its data pin, in the rows nearest the SRAM, and stays fixed until
# the global placement of the next stage. It is done here so that the chains
# are ordered with the registers where they will stay.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_box [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu 2.0]
set read_registers {}
foreach ram [$block getInsts] {
  if {![[$ram getMaster] isBlock]} {
    continue
  }
  set box [$ram getBBox]
  set pins_below [expr {[$ram getOrient] eq "R0"}]
  set registers {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [$ram findITerm "A_DOUT\[$bit\]"]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
        set pin_box [$pin getBBox]
        lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$iterm getInst]]
      }
    }
  }

  # four rows at the pin edge, each register in the one that keeps it nearest its pin
  set rows {}
  for {set index 0} {$index < 4} {incr index} {
    if {$pins_below} {
      set step [expr {([$box yMin] - $halo_dbu - [$core_box yMin]) / $row_height - 1 - $index}]
    } else {
      set step [expr {([$box yMax] + $halo_dbu - [$core_box yMin] + $row_height - 1) / $row_height + $index}]
    }
    lappend rows [expr {[$core_box yMin] + $step * $row_height}]
  }
  set row_end [lrepeat 4 [$box xMin]]
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best ""
    for {set index 0} {$index < 4} {incr index} {
      set x [expr {max($wanted, [lindex $row_end $index])}]
      set x [expr {[$core_box xMin] + (($x - [$core_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$best eq "" || $x - $wanted < [lindex $best 1] - $wanted} {
        set best [list $index $x]
      }
    }
    lassign $best index x
    set y [lindex $rows $index]
    set orient [expr {(($y - [$core_box yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lset row_end $index [expr {$x + $width}]
    lappend read_registers $register
  }
}
puts "[llength $read_registers] read registers placed at their SRAMs"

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
write_verilog $out/$design.v
