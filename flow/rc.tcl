# Wire parasitics for each corner
#
# Sign-off takes the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times. The estimates before extraction follow suit:
# every layer value is set for each corner with its capacitance scaled. Run 108
# read 0.28 ns less setup slack at the slow corner with the scaled capacitance
# than with the nominal one.
#
# The platform's layer values give Metal5 half the capacitance that extraction
# finds on this design. Fitted over 15,436 routed nets of run 110 against
# sign-off's nominal SPEF, the estimate of Metal5 nets over 200 um came to 0.52
# of the extracted capacitance with the platform's values and 0.99 with the
# fitted ones below, and 42 pins on such nets ended over the transition limit.
# Metal2 to Metal5 and their vias therefore take the fitted values; Metal1, the
# top metals and the layerless wire values stay the platform's.

set own_layer_rc {
  {set_layer_rc -layer Metal2 -resistance 4.40E-04 -capacitance 1.53E-04}
  {set_layer_rc -layer Metal3 -resistance 4.41E-04 -capacitance 1.62E-04}
  {set_layer_rc -layer Metal4 -resistance 4.36E-04 -capacitance 1.68E-04}
  {set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.80E-04}
  {set_layer_rc -via Via1 -resistance 2.0E-02}
  {set_layer_rc -via Via2 -resistance 2.0E-02}
  {set_layer_rc -via Via3 -resistance 2.0E-02}
  {set_layer_rc -via Via4 -resistance 2.0E-02}
}

proc set_corner_rc {rc_file own factors} {
  set file [open $rc_file]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach line [concat $lines $own] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*?)\s*$} $line -> command arguments]} {
      continue
    }
    dict for {corner factor} $factors {
      set scaled {}
      set next_is_capacitance 0
      foreach word $arguments {
        if {$next_is_capacitance} {
          set word [expr {$word * $factor}]
          set next_is_capacitance 0
        } elseif {$word eq "-capacitance"} {
          set next_is_capacitance 1
        }
        lappend scaled $word
      }
      $command -corner $corner {*}$scaled
    }
    incr count
  }
  if {$count <= [llength $own]} {
    utl::error FLW 60 "no layer RC found in $rc_file"
  }
}

set_corner_rc $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl $own_layer_rc {slow 1.12 fast 0.88}
