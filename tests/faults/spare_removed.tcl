# deliberate test bug: a copy of the spare database with every cell of one
# cluster taken out, for the spread check

set source [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "build/final_r2_spares/final/hapuku_dsp.odb"}]
set damaged [expr {[info exists ::env(DAMAGED_DB)] ? $::env(DAMAGED_DB) : $source}]
set cluster [expr {[info exists ::env(CLUSTER)] ? $::env(CLUSTER) : "c09"}]

read_db $source
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${cluster}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match "spare_${cluster}_*" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  utl::error FLW 93 "no cells of cluster $cluster"
}
puts "took out the $removed cells of cluster $cluster"

file mkdir [file dirname $damaged]
write_db $damaged
