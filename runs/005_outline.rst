Run 005: outline from run 004
=============================

Run 004 placed 559,550 um2 of cells, 25.7% over synthesis, which with 6% for
the clock tree and hold repair would have routed at 51.5%. The outline was
derived again from it, giving a core of 1579.20 x 986.58 um (1.6007:1). The
placed cells now come to 561,657 um2, 48.3% of the core left by the SRAMs,
which comes to 51.2% routed with the same allowance.

Setup needed no repair (worst slack +0.11 ns before it, +0.14 ns after
legalization), and the worst paths are now split between the EQ input
registers and the mixer lanes. Hold is at -0.43 ns before any hold repair.

Global routing ended with 10 overflows after 50 extra iterations (4 min 15 s),
against none in run 004::

  Metal4          248945         42179           16.94%             0 /  1 /  9
  Metal5          371903         52092           14.01%             1 /  0 /  1
  Total           911224        234228           25.70%             1 /  1 / 10

Seven of them are read data of ``tables[2]`` and a buffer next to them,
routed vertically across the SRAMs of strip A's lower pair, one is at the
east mouth of that pair's channel, and two are on the west edge beside strip
A. The read registers were not at their SRAMs. The
placer had drawn the read registers of every SRAM toward the tree in the
column, and those of ``tables[2]`` and ``tables[3]`` sat between y = 635 and
847 um, above their own channel (y = 490 to 566 um) and up to 350 um from the
pins. In run 004 the same happened but the router found room. Run 006 places
the read registers in front of their pins before global placement.

======================== ============ ============
Result                   Run 004      Run 005
======================== ============ ============
setup WNS, func, slow    +0.09 ns     +0.14 ns
setup TNS                0.00 ns      0.00 ns
hold WNS                 -0.25 ns     -0.43 ns
overflowing gcells       0            10
standard cells           559,550 um2  561,657 um2
utilization              48.6%        48.3%
======================== ============ ============

The excerpts are ``005_timing.txt``, ``005_congestion.txt`` and
``005_utilization.txt``, with the placement in ``005_place.png``.
