# Scan flop swap and chain stitching on the OpenROAD database

# Swaps every flop whose master is a key of map for the scan flop named there,
# keeping its name and its connections.
proc swap_scan_flops {block map} {
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $map $old_master]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster [dict get $map $old_master]] $name]
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    incr count
  }
  return $count
}

# The clock port behind a flop's clock pin, through clock gates, buffers and
# inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [$driver findITerm $pin]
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

# Orders flops in horizontal bands from the bottom up, each band walked in the
# opposite direction to the one below.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [$box xMin]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Splits a list sorted by x into count runs whose lengths differ by one at most.
proc balanced_runs {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [[$inst getBBox] xMin] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set runs {}
  set total [llength $sorted]
  set start 0
  for {set run 0} {$run < $count} {incr run} {
    set end [expr {($run + 1) * $total / $count}]
    lappend runs [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Moves a synchronizer's first stage away from the end of a chain, since the
# scan output gate would then load it besides the second stage.
proc keep_off_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $flop]
}

# Stitches one chain from scan_in[number] to scan_out[number]. The output goes
# through an AND gate with scan_en, so it stays low in functional operation.
proc stitch_chain {block chain number scan_en} {
  set db [ord::get_db]
  set scan_in [[$block findBTerm "scan_in\[$number\]"] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$number\]"]
  set scan_out [$scan_out_port getNet]

  # the RTL ties scan_out low
  foreach iterm [$scan_out getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_tielo}} {
        odb::dbInst_destroy $driver
      } else {
        $iterm disconnect
      }
    }
  }

  set previous $scan_in
  set position 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_en
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${number}_$position"]
      $q connect $previous
    }
    incr position
  }

  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$number"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm X] connect $scan_out
}
