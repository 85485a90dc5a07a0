Run 008: 24-row channels
========================

This run keeps the read registers at their SRAM pins, placed in the scan stage
as in run 007, and widens every channel from 75.6 um to 90.72 um (24 rows).
The strips are then 656.6 um tall, which leaves a band of 330 um below them.
The core stays at 1579.20 x 986.58 um. The run reproduces a trial made with the
same scripts in a separate build area exactly (the same wirelength of
2,405,008 um).

Global routing ends without overflow, after 16 extra iterations, in 1 min
49 s::

  Metal2          102167         52287           51.18%             0 /  0 /  0
  Metal3          188479         89820           47.66%             0 /  0 /  0
  Metal4          249976         42067           16.83%             0 /  0 /  0
  Metal5          372971         54180           14.53%             0 /  0 /  0
  Total           913593        238354           26.09%             0 /  0 /  0

Before setup repair, 35 endpoints failed with a worst slack of -0.774 ns, all
from ``mixer.stem_select[0]`` into the mixer's lane 0 (19 to 20 logic levels
and 13 buffers). The repair upsized 7 cells and added 4 buffers, and the worst
slack after legalization is +0.24 ns. The worst paths are now the EQ state
updates from ``update_sum[1]`` into ``w1`` and ``w2``, with 25 logic levels
(the 62-bit carry-propagate adder with saturation) at +0.24 ns, followed by
the mixer lanes at +0.27 ns. Five pins are left up to 0.02 ns over the
0.75 ns transition limit after legalization. Hold is at -0.43 ns before any
hold repair.

The placed cells come to 562,058 um2, 48.4% of the core left by the SRAMs.
With 6% for the clock tree and hold repair, the routed design would come to
about 595,800 um2, or 51.3%.

======================== ============ ============ ============
Result                   Run 001      Run 007      Run 008
======================== ============ ============ ============
setup WNS, func, slow    -1.24 ns     +0.05 ns     +0.24 ns
setup TNS                -23.67 ns    0.00 ns      0.00 ns
hold WNS                 -0.14 ns     -0.42 ns     -0.43 ns
overflowing gcells       1,553        117          0
standard cells           548,646 um2  559,741 um2  562,058 um2
utilization              42.8%        48.2%        48.4%
======================== ============ ============ ============

The excerpts are ``008_timing.txt``, ``008_congestion.txt`` and
``008_utilization.txt``, with the placement in ``008_place.png``.
