Run 115: the final revision with strip A's lower channel kept clear
===================================================================

Run 114b placed the final revision at a density of 0.76, and global routing then
found 104 gcells over capacity in strip A's lower channel and at its mouth. That
channel lies between SRAM 3 (pins on its top edge) and SRAM 2 (pins on its bottom
edge), and since strip A is flush with the west core edge it opens only to the east.
The placer had filled its middle with gain, target and step registers, whose nets
all leave through the mouth, and detailed routing stalled near 250 markers.

The placement now puts a soft blockage over the middle of the channel
(``flow/channel_blockage.tcl``), from the west core edge to the SRAMs' east edge and
from 20 um above SRAM 3 to 20 um below SRAM 2. Only global placement honours it, so
the read registers, pin drivers, ties and hold cells keep the bands in front of the
pins. A trial on run 114b's scan database, with the blockage 0.2 um from where the
script now puts it, reached global routing with no gcell over capacity and +0.014 ns
of setup, and its detailed routing ended at no marker after nine passes. It is not a
flow result and has no row in the table.

Reset crossing bound
--------------------

The worst path after the tree and at global routing was again the reset crossing from
``rst_n`` into ``ring_fifo_reset`` (run 113). Its bound in the functional
constraints is 2.6 ns plus 3 ns from the port's arrival, and the port's input delay
refers to the register nearest the mean clk arrival, so that register's clock
latency is counted against the 3 ns as well. The final revision's sign-off and its
SDC view read ``constraints/final/reset_bound.sdc`` after the functional
constraints, which adds the mean arrival to the bound and so gives the 3 ns on chip
that the constraint states. The base keeps the tighter bound that it was signed off
with. The flow of the final revision still reads the base's constraints, so its own
reports below judge the crossing against the tighter bound.

Figures
-------

=============================== ================= ================= =================
Figure                          run 114b          run 115           base (run 112)
=============================== ================= ================= =================
placed utilization              49.7%             49.9%             47.4%
early-leaf buffers              19                146               21
utilization after the tree      53.1%             53.6%             50.4%
clk spread at the tree, slow    (not measured)    0.340 ns          (not kept)
tree stage setup, slow          -0.150 ns         -0.095 ns         +0.062 ns
gcells over, global route       104               4                 3
global route setup, slow        -0.239 ns         -0.367 ns         -0.098 ns
utilization at global route     54.48%            54.88%            (not measured)
markers after detailed routing  251 (stopped)     0 (7 passes)      2 (16 passes)
routed utilization              (not routed)      54.96%            51.81%
=============================== ================= ================= =================

Setup at the tree stage and at global routing is judged here against the base's
tighter reset bound, and the worst path was that crossing in both. Detailed
routing went 14,545, 3,031, 2,808, 174, 23, 4 and 0 violations, one antenna round
took eight nets to none, and the ECO ended with no marker and no antenna net. The
flow's own report on the final database, with its scaled extraction, read +0.014 ns
of setup (the reset crossing against the base's bound) and -0.014 ns of hold at the
fast corner.

Sign-off
--------

The whole ``signoff run`` on this layout passed every check but two: ``electrical``
(one clock buffer driving 16 tree buffers, against the kit's fanout limit of 8) and
``exceptions`` (the reset bound's reason comment was not right above the command).
Run 116 takes both up. Among the checks that passed were ``slack``, ``rtl``,
``equiv``, ``crossings``, ``frozen``, ``routing``, ``antenna``, ``ir`` and ``lvs``.
The run's DRC had not finished when run 116 replaced this layout.
