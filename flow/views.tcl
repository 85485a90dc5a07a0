# Hand-off views of the routed block for one corner: Liberty, and at the slow corner the abstract and the SDC

source flow/settings.tcl
set_thread_count $threads

set out $build/views
file mkdir $out
set corner $::env(VIEW_CORNER)

# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output.
read_liberty [set cell_${corner}_lib]
read_liberty [set sram_${corner}_lib]
read_db $build/final/$design.odb
set_dont_use $dont_use
read_spef $build/final/$design.spef
set ::clock_tree_built 1
read_sdc $func_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_sdc -no_timestamp $out/$design.sdc
}
