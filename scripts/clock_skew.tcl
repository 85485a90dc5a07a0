# Clock skew and insertion delay of clk and ring_clk after the clock tree

source flow/openroad.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/cts/hapuku_dsp.odb"}]
set skew_bound [expr {[info exists ::env(SKEW_BOUND)] ? $::env(SKEW_BOUND) : 0.4}]
set tree_fanout 64
set failures 0

read_libraries
if {[catch {read_db $database} message]} {
  puts "FAIL clock_tree cannot read $database: $message"
  exit 1
}
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Tree present
# Before the tree is built the clock ports drive over a thousand pins each,
# so a net in the clock network with more than $tree_fanout loads means no tree.
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL clock_tree $clock has no port"
    exit 1
  }
  set nets [list [$port getNet]]
  set seen {}
  set widest 0
  set widest_net ""
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [[$output getMTerm] getName] in {X Y GCLK} && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  if {$widest > $tree_fanout} {
    puts "FAIL clock_tree $clock: net $widest_net drives $widest pins, no clock tree in $database"
    exit 1
  }
  puts "PASS clock_tree $clock: [dict size $seen] nets, widest $widest_net with $widest loads"
}

# register clock pins
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin A_CLK
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    set pin CLK
  } else {
    continue
  }
  lappend clock_pins "[$inst getName]/$pin"
}

# arrivals and skew per corner
foreach scene {slow fast} {
  set late {}
  foreach name $clock_pins {
    set pin [get_pins $name]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early arrival]} {
      puts "FAIL arrivals no rising clock arrival at $name in the $scene corner"
      exit 1
    }
    dict lappend late $clock $arrival
  }

  sta::redirect_string_begin
  report_clock_skew -setup -scenes $scene -digits 3
  set skew_report [sta::redirect_string_end]

  foreach clock {clk ring_clk} {
    if {![dict exists $late $clock]} {
      puts "FAIL $clock $scene: no register clock pin is reached"
      incr failures
      continue
    }
    set arrivals [dict get $late $clock]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {$latest - $earliest}]
    set reported "n/a"
    if {[regexp "Clock $clock\\n.*?(\[-0-9.\]+) setup skew" $skew_report -> skew]} {
      set reported $skew
    }
    set passed [expr {$spread <= $skew_bound}]
    if {!$passed} {
      incr failures
    }
    puts [format "%s %s %s: %d pins, insertion %.3f-%.3f ns (mean %.3f), spread %.3f ns (bound %.3f), report_clock_skew %s ns with uncertainty" \
      [expr {$passed ? "PASS" : "FAIL"}] $clock $scene [llength $arrivals] $earliest $latest $mean $spread $skew_bound $reported]
  }
}

if {$failures > 0} {
  exit 1
}
