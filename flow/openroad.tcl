# Session setup shared by the OpenROAD stages

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
  global cell_slow_lib cell_fast_lib sram_slow_lib sram_fast_lib
  define_corners slow fast
  read_liberty -corner slow $cell_slow_lib
  read_liberty -corner slow $sram_slow_lib
  read_liberty -corner fast $cell_fast_lib
  read_liberty -corner fast $sram_fast_lib
}

# An SDC warning (a name that matches nothing, say) stops the stage.
proc read_constraints {sdc} {
  global dont_use
  set_dont_use $dont_use
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $messages]
  if {$warnings > 0} {
    utl::error FLW 1 "$sdc gave $warnings STA warnings"
  }
}

# Opens the previous stage's database with the functional constraints.
proc open_stage {stage} {
  global build design func_sdc
  read_libraries
  read_db $build/$stage/$design.odb
  read_constraints $func_sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
