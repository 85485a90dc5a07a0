# Base floorplan and power grid without the base's logic, as DEF

source flow/openroad.tcl

set out $build/pdn
file mkdir $out

read_db $::env(BASE_GRID_DB)
set block [ord::get_db_block]

# Cells with a signal pin and every signal net without a port go, and ports
# keep only their pins. What stays is the outline, rows, tracks, pins, SRAMs,
# physical-only cells and supply wiring. The SRAMs are cut from their nets as
# well, so that the DEF reader cannot join them to a port net of the base.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}
puts "base floorplan: [llength [$block getInsts]] cells, [llength [$block getBTerms]] pins"

write_def $out/base_floorplan.def
