# Reset crossing bound of the base and the final revision
#
# The functional constraints bound rst_n into the ring side's FIFO reset
# synchronizer at 2.6 ns plus reset_chip_budget (3 ns) from the port's
# arrival. The port's input delay refers to the register nearest the mean clk
# arrival, so the arrival already holds that register's clock latency, and
# only about 0.8 ns was left on chip in the base (runs 113 and 114), and
# 0.35 ns once the clock tree had grown (run 144). This file is read after the
# functional constraints by the sign-off and timing views of the base and the
# final revision, and gives the bound the 3 ns on chip that they intend, by
# adding the mean arrival. With several corners in one session the latest mean
# is taken. The flow's own stages read the functional constraints alone, so
# they work to the tighter bound.

lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set reference_latency 0.0
dict for {corner seconds} $clock_means {
  set reference_latency [expr {max($reference_latency, [sta::time_sta_ui $seconds])}]
}
# rst_n into the ring FIFO's reset synchronizer, 3 ns on chip from the port
set_max_delay [expr {2.6 + $reset_chip_budget + $reference_latency}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
