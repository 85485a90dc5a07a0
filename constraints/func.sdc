# Hapuku-DSP functional mode

create_clock -name clk -period 7.3814 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

source constraints/common/clocks.sdc

# The scan mux select and the reset bypass are held off in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common/ports.sdc
source constraints/common/crossings.sdc

# With scan_en low the scan data pins of the flops are not selected, but the
# kit's scan flops keep their setup check on SCD. The 18 ns budget of the clk
# chains' inputs would then fail against a 7.4 ns period.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
