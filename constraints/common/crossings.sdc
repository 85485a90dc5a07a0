# Clock-domain crossings and asynchronous resets, both modes
#
# Every crossing lands on a synchronizer or on data that a synchronized pointer
# qualifies, so we bound its delay with the clock latencies ignored and drop
# its hold check. The bound is within one clk period, so a pointer's bits
# arrive well inside one cycle of each other.

set crossing_delay 6.0

# Gray write pointer into the core side's synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells *write_pointer_sync.meta*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells *write_pointer_sync.meta*]

# Gray read pointer into the ring side's synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_cells *read_pointer_sync.meta*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *read_pointer_sync.meta*]

# FIFO words, read by the core only after the write pointer has been synchronized
set fifo_words [get_cells *entries*]
set_max_delay $crossing_delay -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# result register, read by the ring side only after the read pointer has come back
set result_register [get_cells {*bridge.result_status* *bridge.result_reason* *bridge.result_data*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $result_register -to [get_clocks ring_clk]
set_false_path -hold -from $result_register -to [get_clocks ring_clk]

# The FIFO reset is the AND of both raw resets, so each reset port also reaches
# the other domain's FIFO reset synchronizer, and in shift mode, with the
# synchronizers bypassed, the other domain's FIFO flops. The bound counts from
# the outside launch, so it is the port's budget plus the on-chip budget. In
# the functional mode that is 3 ns to the two flops of a reset synchronizer.
# The shift mode sets reset_chip_budget first: there each reset port runs
# through the bypass and the reset tree to every flop of the other domain's
# FIFO side, which takes up to 6.7 ns at the slow corner (run 105), and it is
# bounded at 15 ns, well inside the 40 ns shift period.
if {![info exists reset_chip_budget]} {
  set reset_chip_budget 3.0
}
set_max_delay [expr {2.6 + $reset_chip_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]
set_max_delay [expr {18.0 + $reset_chip_budget}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
