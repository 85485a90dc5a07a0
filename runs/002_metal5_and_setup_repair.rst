Run 002: Metal5 over the strips, setup repair at placement
==========================================================

Cause of the blocked strips
---------------------------

The SRAM's abstract obstructs Metal1 to Metal4 and leaves Metal5 free, and the
power grid only puts 2 um Metal5 straps at a 24 um pitch over each SRAM, so
Metal5 should keep most of its horizontal tracks there. The global router
nevertheless saw zero capacity. The router extends a macro's obstructions by
one layer when they reach the layer just below its top routing layer, on the
assumption that the top layer cannot then be reached. With Metal5 as the top
layer, the Metal4 obstructions were copied onto Metal5 over every SRAM.

We confirmed this on the power-grid database with the standard cells removed
and no adjustments, comparing the router's own resource table:

=================================== ================== ==================
Setup                               Metal5 resources   Metal3 resources
=================================== ================== ==================
top layer Metal5                    428,174            433,546
top layer TopMetal1 (capacity 0)    495,992            433,546
same, power grid removed            527,540            438,080
=================================== ================== ==================

With TopMetal1 as the router's top layer, at an adjustment of 1.0 so it takes
no wires, Metal5 gets its tracks back over the strips while Metal3 stays
blocked as it should. The power grid costs Metal5 about 6%. Signals still end
at Metal5, and the detailed router must be limited to Metal5 as well. The
layers are now set before global placement, so the routability-driven
placement sees the same capacities, with the adjustments Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15.

Placement and timing
--------------------

The outline is the one derived from run 001, a core of 1585.92 x 990.36 um.
The RTL now registers the table command port, and setup repair was added after
legalization. Before the repair, 262 endpoints failed with a worst slack of
-1.279 ns (a mixer carry register). The repair needed only 25 upsized cells
and 10 buffers, and the worst slack after placement is +0.01 ns, on the EQ
input registers and the first multiplier stage.

Global routing ends with 84 overflows, all around the east mouth of strip A's
lower channel. That channel opens only to the east, and it carries the
address, write data, read data and control of two SRAMs. The router pushed
the excess into the SRAMs, where the vertical capacity is zero::

  Metal3          190602         88535           46.45%             1 /  0 /  1
  Metal4          250314         39563           15.81%             0 /  1 / 78
  Metal5          376107         50676           13.47%             1 /  0 /  5
  Total           919751        226724           24.65%             2 /  1 / 84

The placed cells come to 555,052 um2, or 25.5% over synthesis, which is 47.2%
of this core. The outline and the channel width were changed for run 003.

======================== ============ ============
Result                   Run 001      Run 002
======================== ============ ============
setup WNS, func, slow    -1.24 ns     +0.01 ns
setup TNS                -23.67 ns    0.00 ns
hold WNS                 -0.14 ns     -0.26 ns
overflowing gcells       1,553        84
standard cells           548,646 um2  555,052 um2
utilization              42.8%        47.2%
======================== ============ ============

The excerpts are ``002_timing.txt``, ``002_congestion.txt`` and
``002_utilization.txt``, with the placement in ``002_place.png``.
