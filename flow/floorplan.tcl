# Floorplan: outline, rows, tracks, SRAM strips and pins

source flow/openroad.tcl

set out $build/floorplan
file mkdir $out

read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/synth/$design.v
link_design $design
read_constraints $func_sdc

# Outline
# This netlist has 445,292 um2 of standard cells. Placement, with the scan
# flops, tie cells, buffers and setup repair, grew it by 25.7% to 559,550 um2
# (run 004). The first routed run (105) measured 603,725 um2 of cells, so the
# core is sized for that at 51% of what the eight SRAMs (395,908 um2) leave
# free:
#   core area = 603,725 / 0.51 + 395,908 = 1,579,700 um2
# As a 1.6:1 rectangle that is 1589.9 x 993.7 um, rounded to whole sites
# (0.48 um) and rows (3.78 um).
set core_width 1589.76
set core_height 994.14
set margin_x 10.08
set margin_y 11.34
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# The kit's default tracks miss the cells' pin grid, so Metal1 to Metal5 get the
# site pitch across and the Metal1 pitch upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM strips
# Two strips of four in the north-west corner. Strip A is flush with the west
# and north core edges, strip B sits east of a column for the read registers
# and the FIR tree. The SRAMs of a pair face each other across a channel, so
# the upper one is R0 (pins on its bottom edge) and the lower one MX.
# Strip A's channels open only to the east, and each carries the address,
# write data, read data and control of two SRAMs besides their read
# registers. With 75.6 um the east mouth of the lower one overflowed in
# global routing (run 002), and with 90.72 um (24 rows) its cells covered 83%
# of it (the history slices, read registers, tie cells, SRAM hold cells and
# tree buffers of SRAMs 2 and 3) and left 178 router markers there (run 105),
# while the upper channel was a third full. The lower channels are therefore
# 113.40 um (30 rows) and the upper ones stay at 90.72 um.
# The two pairs of a strip stand 3.78 um apart. Abutting, the SRAMs' Metal2
# shapes come within 0.05 um of each other (M2.b, 0.21 um) and their wells
# within the 1.8 um of NW.b1 (run 105's sign-off DRC).
set sram_width 416.64
set sram_height 118.78
set channel_upper 90.72
set channel_lower 113.40
set pair_gap 3.78
set column 180.48
set halo 2.0

set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
  utl::error FLW 2 "expected eight $sram instances, found [llength $rams]"
}

set strip_x [list $core_left [expr {$core_left + $sram_width + $column}]]
set slot_y [list \
  [expr {$core_top - $sram_height}] \
  [expr {$core_top - 2 * $sram_height - $channel_upper}] \
  [expr {$core_top - 3 * $sram_height - $channel_upper - $pair_gap}] \
  [expr {$core_top - 4 * $sram_height - $channel_upper - $pair_gap - $channel_lower}]]
set slot_orientation {R0 MX R0 MX}
set strip_bottom [lindex $slot_y 3]

foreach name $rams {
  set index [lsearch -exact $rams $name]
  set strip [expr {$index / 4}]
  set slot [expr {$index % 4}]
  set x [lindex $strip_x $strip]
  set y [format %.3f [expr {round([lindex $slot_y $slot] / 0.005) * 0.005}]]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $slot_orientation $slot] -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "%-40s strip %s slot %d at (%.3f, %.3f) %s" $name [lindex {A B} $strip] $slot $x $y [lindex $slot_orientation $slot]]
}

# rows around the SRAMs
# The channels get no placement blockage. With a partial one (50%) the legalizer
# kept out of them altogether, and the tie cells in front of the SRAM pins
# could not be placed.
# Above and below an SRAM the rows keep 2.6 um off. Its layout reaches
# 0.225 um past its bottom edge and the cells' n-well 0.39 um past the row, so
# with 2.0 um the wells of the top SRAMs and of the first row below them stood
# 1.57 um apart (NW.b1 asks 1.8 um, run 108's sign-off DRC).
set halo_vertical 2.6
cut_rows -halo_width_x $halo -halo_width_y $halo_vertical

# Pins
# Stems, strobe, clock and reset come in on the west edge below strip A, the
# master bits leave on the east edge, ring and scan ports sit on the south edge
# with the ring ports under the strips. The north edge has none.
set west_pins {clk rst_n stem_strobe}
set east_pins {master_strobe}
set ring_pins {ring_clk ring_rst_n ring_in_valid ring_in_first ring_out_valid ring_out_first}
set scan_pins {scan_en scan_mode}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend west_pins "stem_bit\[$bit\]"
  lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend east_pins "master_bit\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ring_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}

set west_top [expr {$strip_bottom - 20}]
set ring_right [expr {$core_left + 2 * $sram_width + $column}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$core_bottom + 100}]-$west_top
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$core_bottom + 300}]-[expr {$core_top - 300}]
set_io_pin_constraint -pin_names $ring_pins -region bottom:[expr {$core_left + 100}]-$ring_right
set_io_pin_constraint -pin_names $scan_pins -region bottom:[expr {$ring_right + 20}]-[expr {$core_right - 100}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 4 -exclude top:*

# utilization of the area left by the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $out/floorplan.rpt w]
puts $report [format "die            %.2f x %.2f um" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts $report [format "core           %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts $report [format "SRAM area      %.0f um2" $sram_area]
puts $report [format "cell area      %.0f um2" $cell_area]
puts $report [format "utilization    %.1f%% of the core left by the SRAMs" [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]
close $report
puts [exec cat $out/floorplan.rpt]

write_db $out/$design.odb
