# Final revision's start: its netlist in the base's floorplan and power grid

source flow/openroad.tcl

set out $build/pdn
file mkdir $out

read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# supply nets and pins
# The DEF reader fills in only the nets and pins that the netlist already has,
# and the netlist has no supplies, so they are made here first.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set pin [odb::dbBTerm_create $net $name]
  $pin setSigType $type
  $pin setIoType INOUT
}

# outline, rows, tracks, pins, SRAMs and grid wiring
read_def -floorplan_initialize $out/base_floorplan.def

# supply connections, the base's own rules
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_GRID_DB)
foreach rule [[[$base getChip] getBlock] getGlobalConnects] {
  add_global_connection -net [[$rule getNet] getName] -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern]
}
global_connect

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$design.odb
