# Floorplan, pin, scan and layer checks on a placed database

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/place/hapuku_dsp.odb"}]
set utilization_min [expr {[info exists ::env(UTILIZATION_MIN)] ? $::env(UTILIZATION_MIN) : 45.0}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 52.0}]
set failures 0

proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# A value that cannot be read stops the check with a failure.
proc setting {path pattern what} {
  if {[catch {read_text $path} text]} {
    result 0 settings "cannot read $path"
    exit 1
  }
  if {![regexp -line $pattern $text -> value]} {
    result 0 settings "no $what in $path"
    exit 1
  }
  return [string trim $value]
}

# flow settings
set signal_layers [setting flow/settings.tcl {^\s*set\s+signal_layers\s+(\S+)} "signal layer range"]
set sram [setting flow/settings.tcl {^\s*set\s+sram\s+(\S+)} "SRAM name"]
set slot_orientation [setting flow/floorplan.tcl {^\s*set\s+slot_orientation\s+\{([^\}]*)\}} "slot orientations"]
set halo [setting flow/floorplan.tcl {^\s*set\s+halo\s+([0-9.]+)} "SRAM halo"]
if {[llength $slot_orientation] != 4} {
  result 0 settings "slot orientations '$slot_orientation' are not four"
  exit 1
}

if {[catch {read_db $database} message]} {
  result 0 database "cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set insts [$block getInsts]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization
# Filler and decap cells are left out, since they only fill what the
# placement leaves.
set cell_area 0.0
set sram_area 0.0
set rams {}
foreach inst $insts {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    if {[$master getName] eq $sram} {
      lappend rams $inst
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
result [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
  [format "%.1f%% (window %.1f-%.1f%%), cells %.0f um2, core %.0f um2, SRAMs %.0f um2" \
     $utilization $utilization_min $utilization_max $cell_area $core_area $sram_area]

# Outline
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio / 1.6 - 1.0) <= 0.01}] outline_ratio \
  [format "core %.2f x %.2f um, %.4f:1 (1.6:1 within 1%%)" $core_width $core_height $ratio]

# SRAM strips
result [expr {[llength $rams] == 8}] sram_count "[llength $rams] of 8 $sram"
if {[llength $rams] != 8} {
  exit 1
}
set unplaced {}
foreach ram $rams {
  if {[$ram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced "[$ram getName] [$ram getPlacementStatus]"
  }
}
result [expr {[llength $unplaced] == 0}] sram_fixed [expr {[llength $unplaced] ? [join $unplaced ", "] : "all FIRM or LOCKED"}]

set columns {}
foreach ram $rams {
  dict lappend columns [[$ram getBBox] xMin] $ram
}
set strips {}
foreach x [lsort -integer [dict keys $columns]] {
  set strip {}
  foreach ram [dict get $columns $x] {
    lappend strip [list [[$ram getBBox] yMax] $ram]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 $strip] {
    lappend ordered [lindex $entry 1]
  }
  lappend strips $ordered
}
set strip_sizes {}
foreach strip $strips {
  lappend strip_sizes [llength $strip]
}
set two_strips [expr {$strip_sizes eq {4 4}}]
result $two_strips sram_strips "columns of [join $strip_sizes {, }]"

# Pins facing the channels
# The signal pins of each SRAM must sit on the edge that faces its partner
# across a channel, and the partner's pins must face back.
proc pin_edge {ram} {
  set box [$ram getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set total 0
  set count 0
  foreach iterm [$ram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    incr total [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$total / $count < $middle ? "south" : "north"}]
}

# The corner, orientation and channel checks need both strips.
if {$two_strips} {
  set strip_a [lindex $strips 0]
  set strip_b [lindex $strips 1]
  set a_box [[lindex $strip_a 0] getBBox]
  set b_box [[lindex $strip_b 0] getBBox]
  set flush [expr {[$a_box xMin] == [$core xMin] && [$a_box yMax] == [$core yMax] && [$b_box yMax] == [$core yMax]}]
  result $flush sram_corner [format "strip A at x %.2f, tops at y %.2f and %.2f, core west %.2f north %.2f" \
    [um [$a_box xMin]] [um [$a_box yMax]] [um [$b_box yMax]] [um [$core xMin]] [um [$core yMax]]]

  set order_errors {}
  foreach strip $strips name {A B} {
    for {set slot 0} {$slot < 4} {incr slot} {
      set ram [lindex $strip $slot]
      if {[$ram getOrient] ne [lindex $slot_orientation $slot]} {
        lappend order_errors "strip $name slot $slot [$ram getName] is [$ram getOrient]"
      }
    }
  }
  result [expr {[llength $order_errors] == 0}] sram_orientation \
    [expr {[llength $order_errors] ? [join $order_errors ", "] : "slots $slot_orientation from the top in both strips"}]

  set facing_errors {}
  set channels {}
  foreach strip $strips name {A B} {
    for {set slot 0} {$slot < 4} {incr slot 2} {
      set upper [lindex $strip $slot]
      set lower [lindex $strip [expr {$slot + 1}]]
      set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
      if {[pin_edge $upper] ne "south" || [pin_edge $lower] ne "north" || $gap <= 0} {
        lappend facing_errors "strip $name slots $slot/[expr {$slot + 1}]: pins [pin_edge $upper]/[pin_edge $lower], gap $gap um"
      } else {
        lappend channels [format %.2f $gap]
      }
    }
  }
  result [expr {[llength $facing_errors] == 0}] sram_channels \
    [expr {[llength $facing_errors] ? [join $facing_errors ", "] : "pairs face channels of [join [lsort -unique $channels] {, }] um"}]
} else {
  result 0 sram_corner "skipped, the SRAMs do not form two strips"
}

# Keep-outs
# The floorplan cuts the rows around each SRAM with its halo, so no row and no
# cell may reach into the SRAM or the halo.
set halo_dbu [ord::microns_to_dbu $halo]
set keepouts {}
foreach ram $rams {
  set box [$ram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                         [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$ram getName]]
}
proc inside_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
set row_hits {}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox] $keepouts]
  if {$name ne ""} {
    lappend row_hits "[$row getName] in $name"
  }
}
set cell_hits {}
foreach inst $insts {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [inside_keepout [$inst getBBox] $keepouts]
  if {$name ne ""} {
    lappend cell_hits "[$inst getName] in $name"
  }
}
set blockages [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}]
result [expr {[llength $row_hits] == 0}] keepout_rows \
  [expr {[llength $row_hits] ? "[llength $row_hits] rows reach in: [join [lrange $row_hits 0 4] {, }]" : "no row within $halo um of an SRAM ($blockages blockages besides)"}]
result [expr {[llength $cell_hits] == 0}] keepout_cells \
  [expr {[llength $cell_hits] ? "[llength $cell_hits] cells inside: [join [lrange $cell_hits 0 4] {, }]" : "no standard cell within $halo um of an SRAM"}]

# SRAM spacing
# Abutting SRAMs break the kit's rules: their Metal2 shapes come within
# 0.05 um (M2.b asks 0.21 um) and their wells within NW.b1's 1.8 um. Every two
# SRAMs must stand at least that far apart.
set sram_spacing_min 1.8
set close_pairs {}
set closest ""
for {set i 0} {$i < [llength $rams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $rams]} {incr j} {
    set a [[lindex $rams $i] getBBox]
    set b [[lindex $rams $j] getBBox]
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    set distance [um [expr {max($dx, $dy)}]]
    if {$closest eq "" || $distance < $closest} {
      set closest $distance
    }
    if {$distance < $sram_spacing_min} {
      lappend close_pairs [format "%s and %s %.2f um" [[lindex $rams $i] getName] [[lindex $rams $j] getName] $distance]
    }
  }
}
result [expr {[llength $close_pairs] == 0 && $closest ne ""}] sram_spacing \
  [expr {[llength $close_pairs] ? "[llength $close_pairs] pairs under $sram_spacing_min um: [join [lrange $close_pairs 0 3] {, }]" : "closest pair $closest um apart (at least $sram_spacing_min um)"}]

# Pin sides
set pin_rules {
  {^(stem_|clk$|rst_n$)} west
  {^master_} east
  {^(ring_|scan_)} south
}
set side_counts {west 0 east 0 south 0 north 0}
set pin_errors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_rules {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  if {$expected eq ""} {
    lappend pin_errors "$name has no rule"
  } elseif {$sides ne $expected} {
    lappend pin_errors "$name on [expr {$sides eq "" ? "no edge" : $sides}], not $expected"
  }
  foreach side $sides {
    if {[dict exists $side_counts $side]} {
      dict incr side_counts $side
    }
  }
}
result [expr {[llength $pin_errors] == 0}] pin_sides \
  [expr {[llength $pin_errors] ? [join [lrange $pin_errors 0 9] ", "] : [join $side_counts " "]}]

# Scan chains
# Nets are followed through the buffers that placement and repair put in,
# and the loads found past them are cell pins only.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none ""}
}
proc net_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops {}
set plain_flops {}
foreach inst $insts {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$inst findITerm Q] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    lappend plain_flops $inst
  }
}

# first stages of the synchronizers, by instance name in the RTL
set first_stages {}
foreach file [lsort [glob -nocomplain rtl/*.sv]] {
  set text [read_text $file]
  foreach {match module instance} [regexp -all -inline {\m(sync_2ff|reset_sync)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    if {$module eq "sync_2ff"} {
      lappend first_stages [string map [list @ $instance] {(^|\.)@\.meta(\\?\[|\$)}]
    } else {
      lappend first_stages [string map [list @ $instance] {(^|\.)@\.stages\\?\[0\\?\]}]
    }
  }
}
set first_stage_count 0
set unmatched 0
foreach pattern $first_stages {
  set matched 0
  foreach flop $flops {
    if {[regexp $pattern [$flop getName]]} {
      incr matched
    }
  }
  if {$matched == 0} {
    incr unmatched
  }
  incr first_stage_count $matched
}
result [expr {[llength $first_stages] > 0 && $unmatched == 0}] scan_synchronizers \
  "[llength $first_stages] synchronizers in the RTL, $first_stage_count first-stage flops found, $unmatched without flops"

set chained {}
set lengths {}
for {set number 0} {$number < 8} {incr number} {
  set name scan_chain_$number
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 $name "scan_in or scan_out missing"
    continue
  }

  # scan_out from an AND of the last flop and scan_en
  lassign [net_driver [$scan_out getNet]] kind gate_pin
  set last ""
  set gated 0
  if {$kind eq "pin" && [regexp {^sg13g2_and2_} [[[$gate_pin getInst] getMaster] getName]]} {
    set gate [$gate_pin getInst]
    foreach {this other} {A B B A} {
      lassign [net_driver [[$gate findITerm $this] getNet]] this_kind this_driver
      lassign [net_driver [[$gate findITerm $other] getNet]] other_kind other_driver
      if {$this_kind eq "port" && $this_driver eq "scan_en" && $other_kind eq "pin"} {
        set gated 1
        set last [$other_driver getInst]
      }
    }
  }
  if {!$gated} {
    result 0 $name "scan_out\[$number\] is not driven by an AND of a flop with scan_en"
    continue
  }

  # from scan_in through the scan data pins
  set chain {}
  set error ""
  set net [$scan_in getNet]
  while {1} {
    set next {}
    foreach load [net_loads $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $chain] > 0 && [lindex $chain end] eq $last} {
      if {[llength $next] > 0} {
        set error "last flop [$last getName] also feeds [[lindex $next 0] getName]"
      }
      break
    }
    if {[llength $next] != 1} {
      set from [expr {[llength $chain] ? [[lindex $chain end] getName] : "scan_in\[$number\]"}]
      set error "[llength $next] scan inputs after $from"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      set error "[$flop getName] is reached twice"
      break
    }
    dict set chained $flop $number
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$error ne ""} {
    result 0 $name $error
    continue
  }

  # enables, clocks and the end of the chain
  set expected_clock [expr {$number == 7 ? "ring_clk" : "clk"}]
  set problems {}
  foreach flop $chain {
    lassign [net_driver [[$flop findITerm SCE] getNet]] kind source
    if {$kind ne "port" || $source ne "scan_en"} {
      lappend problems "[$flop getName] has its SE pin off scan_en"
    }
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock ne $expected_clock} {
      lappend problems "[$flop getName] on '$clock'"
    }
  }
  foreach pattern $first_stages {
    if {[regexp $pattern [$last getName]]} {
      lappend problems "ends on synchronizer first stage [$last getName]"
    }
  }
  lappend lengths $number [llength $chain]
  result [expr {[llength $problems] == 0}] $name \
    [expr {[llength $problems] ? "[llength $problems] problems: [join [lrange $problems 0 4] {, }]" : "[llength $chain] flops on $expected_clock, ends on [$last getName]"}]
}

set core_lengths {}
foreach {number length} $lengths {
  if {$number < 7} {
    lappend core_lengths $length
  }
}
if {[llength $core_lengths] == 7} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  result [expr {$spread <= 1}] scan_balance "chains 0-6 hold [join $core_lengths {, }] flops"
} else {
  result 0 scan_balance "only [llength $core_lengths] of the seven clk chains could be traced"
}

# Spare flops
# A spare flop may stay off the chains only while a tie cell holds its clock.
# One whose clock is wired, or left open, is in use and is judged like any
# other flop.
proc clock_tied {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_driver $net] kind driver
  return [expr {$kind eq "pin" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]}]
}
set spares {}
set missing {}
foreach flop $flops {
  if {[dict exists $chained $flop]} {
    continue
  }
  if {[string match spare_* [$flop getName]] && [clock_tied $flop]} {
    lappend spares $flop
  } else {
    lappend missing [$flop getName]
  }
}
set unscanned {}
foreach flop $plain_flops {
  if {[string match spare_* [$flop getName]] && [clock_tied $flop]} {
    lappend spares $flop
  } else {
    lappend unscanned [$flop getName]
  }
}
set coverage "[dict size $chained] of [llength $flops] scan flops on chains, [llength $unscanned] flops without scan"
if {[llength $spares] > 0} {
  append coverage ", [llength $spares] spare flops tied outside the chains"
}
if {[llength $missing] > 0} {
  append coverage "; off the chains: [join [lrange $missing 0 4] {, }]"
}
if {[llength $unscanned] > 0} {
  append coverage "; without scan: [join [lrange $unscanned 0 4] {, }]"
}
result [expr {[llength $missing] == 0 && [llength $unscanned] == 0}] scan_coverage $coverage

# Flops named for the chains
set required [expr {[info exists ::env(SCAN_REQUIRED_FLOPS)] ? $::env(SCAN_REQUIRED_FLOPS) : ""}]
foreach name [regexp -all -inline {\S+} $required] {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    result 0 scan_required "no instance $name"
  } elseif {![dict exists $chained $flop]} {
    result 0 scan_required "$name is on no chain"
  } elseif {[dict get $chained $flop] > 6} {
    result 0 scan_required "$name on chain [dict get $chained $flop], which is not a clk chain"
  } else {
    result 1 scan_required "$name on chain [dict get $chained $flop]"
  }
}

# Routing layers
# Signals stay on Metal1 to Metal5, the supply straps on Metal5 and TopMetal1
# over the Metal1 rails, and TopMetal2 stays empty.
set layer_range [split $signal_layers -]
set range_ok [expr {[llength $layer_range] == 2}]
foreach layer $layer_range {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] < 1 || [$tech_layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    set range_ok 0
  }
}
result $range_ok signal_layer_setting "flow/settings.tcl routes signals on $signal_layers"

set top_level [[$tech findLayer Metal5] getRoutingLevel]
set high_shapes {}
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    # paths, junctions and shorts carry the layer of the wire that follows
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
      if {$op <= 3 && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        lappend high_shapes "[$net getName] on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_shapes "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $high_shapes] == 0}] signal_layers \
  [expr {[llength $high_shapes] ? "[llength $high_shapes] above Metal5: [join [lrange $high_shapes 0 4] {, }]" : "nothing above Metal5 ($wired routed nets, pins included)"}]

set power_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr power_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set stray {}
dict for {layer count} $power_layers {
  if {$layer ni {Metal1 Metal5 TopMetal1}} {
    lappend stray "$count on $layer"
  }
}
set straps [expr {[dict exists $power_layers Metal5] && [dict exists $power_layers TopMetal1]}]
result [expr {$straps && [llength $stray] == 0}] power_layers \
  [expr {[llength $stray] ? "supply shapes [join $stray {, }]" : "supply shapes by layer: $power_layers"}]

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
