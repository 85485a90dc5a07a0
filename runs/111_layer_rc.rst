Run 111: layer capacitance fitted to extraction, leaf buffers for trunk registers
===============================================================================

Run 110's sign-off left 42 pins over the 0.75 ns transition limit at the slow
corner and one register clock pin at 168.6 ps at the typical corner (150 ps
allowed). This run rebuilds the flow from the floorplan in a new build area
with the causes fixed, and with every stage pinned to 7 threads so that the
two revisions' back ends can run side by side.

The slow pins
-------------

The 42 pins lie on 17 nets, as an OpenROAD Python session read them from run
110's routed database and sign-off's ``max_slew.rpt``. None is driven by an SRAM output, a port or a cell with no
larger size of its kind except the delay cells, and every net runs mostly on
Metal5:

============================================ ====== ====== =========== =============
Group                                        Nets   Pins   Length      Worst (run 110)
============================================ ====== ====== =========== =============
hold delay cells (dlygate4sd3_1) into two or 4      13     500-640 um  0.968 ns
three repair buffers, middle of the core
small gates (nor3_2, a22oi_1, nand3_1,       12     26     145-1200 um 0.909 ns
o21ai_1, mux2_2, a221oi_1, a21oi_2), among
them two table addresses and two clock-gate
enables
a FIR read register (sdfrbpq_2) over 992 um  1      3      992 um      0.820 ns
============================================ ====== ====== =========== =============

A least-squares fit of the extracted capacitance of 15,436 routed nets
(sign-off's nominal SPEF) against their length on each layer gave 0.153,
0.162, 0.168 and 0.180 fF/um on Metal2 to Metal5. The platform's values are
0.169, 0.183, 0.166 and 0.086 fF/um, so Metal5 was estimated at half its
capacitance: for Metal5 nets over 200 um the platform's values give 0.52 of
the extracted capacitance and the fitted ones 0.99. The fitted resistance is
0.44 ohm/um on each of these layers and 20 ohm a via. Read with the fitted
values, run 110's global-route database showed the worst of these drivers at
0.79 to 0.84 ns instead of 0.39 to 0.43 ns, and 238 pins over the limit
instead of 5, so the repairs had been working on nets that looked short.

``flow/rc.tcl`` now sets the fitted values for Metal2 to Metal5 and their vias
(scaled per corner as before), and the global-route repair keeps a 30%
transition margin, since the longest Metal5 nets still read about 0.18 ns
faster at global route than extracted.

The clock pin
-------------

The pin (``mixer.lane[1].gain_ahead[15]``) was on a level-6 net of the tree
that also fed two leaf buffers and a dummy load. The tree builder had left it
there, and the ECO had not routed that net again (its length was 902 um both
before and after the ECO). Every other register clock pin was under 80 ps at
the typical corner. The clock tree stage now gives each register on a net
that also feeds tree buffers a leaf buffer of its own when its estimated slew
passes 0.12 ns at the slow corner. In this run it did so for
``stems.stem_shift[3]``'s clock gate (0.128 ns) and
``mixer.lane[1].gain_ahead[15]`` (0.125 ns). The ECO now lists the clock nets
that it routes again.

Results
-------

================================ ============ ============
Stage                            run 110      run 111
================================ ============ ============
tree stage setup, slow           +0.072 ns    +0.062 ns
global route setup, slow         +0.151 ns    -0.098 ns
global route hold, fast          -0.197 ns    -0.212 ns
gcells over capacity             5            3
router markers                   3            2
ECO: drivers sized up            35 of 63     10 of 10
ECO: nets routed again           904          88
utilization                      51.2%        51.8%
================================ ============ ============

Global route reads worse here because the estimate is closer to extraction.
The remaining setup miss at global route was the reset crossing
``rst_n`` to ``ring_fifo_reset.stages[0]``, which the extracted routes met.

Sign-off on the final database (``--only timing,routing,antenna,placement``):
setup +0.142 ns, hold +0.072 ns, and no pin over the transition limit in any
mode or corner. The clock check found one register at 169.9 ps at the typical
corner, ``gain[254]``, on a gated leaf net of four registers that spans 290 um
and was routed over 1,061 um (879 um of Metal5) around SRAM 7. Routing failed
on one short between ``net9697`` and an SRAM 2 VDD pin on Metal4 at
(173.76, 558.56) um, which the detailed router and the ECO both left. That net
runs from a repair buffer (``wire9698``) in the halo row under SRAM 2 to the
upper channel, and its global route entered Metal5 over the SRAM through the
pin edge, where the SRAM's Metal4 pins and obstructions leave no track
(capacity 0, one overflow). Run 112 handles both in the ECO.

Not done here: DRC, LVS and the rest of sign-off, which wait for run 112.
