# Clock uncertainty and derates, both modes

set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]

# The kit allows 2.5 ns transitions, and placement then left weak gates driving
# long wires at 2.4 ns on the worst paths. A tenth of the core clock period
# makes the repair buffer them.
set_max_transition 0.75 [current_design]
