# Hapuku-DSP scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/common/clocks.sdc

# Shift holds the reset bypass on and every flop on its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common/ports.sdc

# on-chip budget of each reset port into the other domain through the
# bypassed reset synchronizers (see the crossings file)
set reset_chip_budget 15.0
source constraints/common/crossings.sdc
