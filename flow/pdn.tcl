# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids

source flow/openroad.tcl

set out $build/pdn
file mkdir $out

read_libraries
read_db $build/floorplan/$design.odb

# supplies
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps carry the block's supply pins and drop straight to the
# rails. Metal5 straps over the rows would block those via stacks where they
# cross a rail of the other net, so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps cross the SRAM's upright Metal4 supply pins and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$design.odb
