# Routes only the listed nets of a DEF, with every other net held as it is

source flow/openroad.tcl

set out $::env(ROUTE_DIR)
file mkdir $out
set started [clock seconds]

# The router crashes on this design when it starts from the database, so the
# session reads the kit's LEFs and the DEF.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set listed {}
set channel [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "no net $name in $::env(ROUTE_DEF)"
  }
  dict set listed $name 1
}
close $channel

# Router patches (RECT in the DEF) that the path iterator leaves out, each
# as its layer and box. A wire stores a patch as opcode 14 and three operands.
proc wire_patches {wire} {
  set deltas {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend deltas [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
    }
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
    if {$op == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == 8} {
      lassign [lindex $deltas [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  return $patches
}

# held nets
# Each other net becomes special, with its wires copied shape by shape into
# special wires. The routers leave special nets alone and see their shapes
# as fixed, which neither FIXED wires nor dont_touch achieve: they still move
# neighbours and clock trunks.
set held 0
set held_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $special {*}$patch NONE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held with $held_shapes shapes, nets to route: [dict size $listed]"

# Signals stay below Metal5, so that Metal5 and the top metals keep their
# masks.
set route_layers [expr {[info exists ::env(ROUTE_LAYERS)] ? $::env(ROUTE_LAYERS) : "Metal1-Metal4"}]
set_routing_layers -signal $route_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -droute_end_iter 16 -output_drc $out/drc.rpt -verbose 1

set drc_count 0
if {[file exists $out/drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $out/drc.rpt]]
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]
# A listed net left with one pin (a tie net whose loads all moved) has
# nothing to route.
set unrouted {}
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}

set channel [open $out/route.rpt w]
puts $channel "nets held: $held"
puts $channel "nets routed: [expr {[dict size $listed] - [llength $unrouted]}] of [dict size $listed]"
puts $channel "router markers: $drc_count, antenna nets: $antenna_nets"
puts $channel "run time: [expr {[clock seconds] - $started}] s"
close $channel
puts [exec cat $out/route.rpt]

write_def $out/routed.def
if {$drc_count > 0 || $antenna_nets > 0 || [llength $unrouted] > 0} {
  utl::error FLW 81 "routing of the listed nets failed: [llength $unrouted] unrouted [lrange $unrouted 0 9]"
}
