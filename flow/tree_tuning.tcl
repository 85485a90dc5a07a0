# Clock tree tuning of the final revision: delay chains trimmed to the deepest branch
#
# The builder balances the gated branches and the SRAMs against the free
# branch with chains of delay buffers. With the final revision's 32 more gates
# its chains overshoot: most registers end 0.3 to 0.6 ns after the deepest
# branch that has no delay buffer (the table read registers behind their
# gate), and the early-leaf step then delays over a thousand leaves to follow
# them (run 113). Here each chain loses buffers while every sink below it is
# later than that deepest branch and none would fall more than the spread
# bound below it. Sourced by cts.tcl right after the build.

# clock port buffer
# The clk pin sits on the west edge, about 1 mm of wire from the tree's first
# buffers, and the port's own driver took 0.38 ns to charge it at global route
# (360 fF, 0.58 ns slew), with 0.3 ns more in the next buffer. A 16x buffer at
# the pin moves every clk register about as much earlier, and so the register
# that the port budgets refer to.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_pin getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu + 4.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk] -location [list $port_x $port_y] \
  -buffer_name clock_port_buffer -net_name clock_port_net

set trim_margin 0.03
set trim_floor 0.30

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}

proc chain_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# deepest branch without delay buffers
# A sink's floor is its arrival less the delay of every chain buffer above it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_delay {}
foreach buffer [chain_buffers $block] {
  set name [$buffer getName]
  set delay [expr {[pin_arrival [get_pins $name/X]] - [pin_arrival [get_pins $name/A]]}]
  foreach pin [clock_sinks [[$buffer findITerm X] getNet]] {
    dict set chain_delay $pin [expr {[dict exists $chain_delay $pin] ? [dict get $chain_delay $pin] + $delay : $delay}]
  }
}
set deepest 0.0
foreach pin [clock_sinks [[$block findBTerm clk] getNet]] {
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set floor [expr {$arrival - ([dict exists $chain_delay $pin] ? [dict get $chain_delay $pin] : 0.0)}]
  set deepest [expr {max($deepest, $floor)}]
}
puts [format "deepest clk branch without delay buffers: %.3f ns" $deepest]

# trimming rounds
# One buffer of a chain goes in each round, and the arrivals are timed again
# before the next. A buffer goes only if its driver then keeps to the fanout
# limit of 8.
set removed 0
for {set round 0} {$round < 12} {incr round} {
  set candidates {}
  foreach buffer [chain_buffers $block] {
    set name [$buffer getName]
    set output [[$buffer findITerm X] getNet]
    set input [[$buffer findITerm A] getNet]
    set delay [expr {[pin_arrival [get_pins $name/X]] - [pin_arrival [get_pins $name/A]]}]
    set latest 0.0
    set earliest 1e9
    set sinks [clock_sinks $output]
    foreach pin $sinks {
      set arrival [pin_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    set loads [expr {[llength [$input getITerms]] - 1 + [llength [$output getITerms]] - 2}]
    if {$latest > $deepest + $trim_margin && $earliest - $delay >= $deepest - $trim_floor && $loads <= 8} {
      lappend candidates [list $buffer $input $output [llength $sinks] $sinks]
    }
  }

  # one buffer above any sink in a round, the one nearest the sinks first
  set chosen {}
  set taken {}
  foreach candidate [lsort -integer -index 3 $candidates] {
    set sinks [lindex $candidate 4]
    set free 1
    foreach pin $sinks {
      if {[dict exists $taken $pin]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    foreach pin $sinks {
      dict set taken $pin 1
    }
    lappend chosen $candidate
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach candidate $chosen {
    lassign $candidate buffer input output
    set output_iterm [$buffer findITerm X]
    foreach iterm [$output getITerms] {
      if {$iterm ne $output_iterm && [$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
  puts "tree trim, round $round: [llength $chosen] delay buffers removed"
}
puts "tree trim: $removed delay buffers removed"
