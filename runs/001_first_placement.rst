Run 001: first placement
========================

The first pass through placement used the one-section netlist (437,613 um2 of
standard cells at the floorplan) in the outline that had been sized for the
two-section netlist, a core of 1638.72 x 1024.38 um. Placement had electrical
repair only, with no setup repair, and global routing ran with a flat 30%
adjustment on Metal2 to Metal5.

The placed cells came to 548,646 um2, which is 42.8% of the core left by the
SRAMs and well short of the 51% target. The growth over synthesis (25.4%)
comes from the scan flops (12.4%), 1,534 tie cells (2.5%) and 5,312 buffers
from timing-driven placement and repair (10.3%), and it is the measurement
from which the next outline was derived.

The worst setup paths run from the ring command register through the table
command decode into the SRAMs' ``A_WEN`` (-1.24 ns), where a ``nor4_1`` drives
the long net to the pin with a 2.37 ns slew, and into the EQ input registers
(-0.63 ns). Hold is at -0.14 ns before any hold repair.

Global routing left 1,553 gcells overflowing. Counted by gcell centre, 1,450
of them lie inside an SRAM outline, 663 horizontal and 779 vertical, all with
zero capacity. The horizontal ones are the open question of this run, since
Metal5 is free in the SRAM's abstract and should carry horizontal wires over
the strips::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  violation type: Horizontal congestion
  	srcs: net:fir.read_data\[238\]
  	comment: capacity:0 usage:1 overflow:1

======================== ============
Result                   Run 001
======================== ============
setup WNS, func, slow    -1.24 ns
setup TNS                -23.67 ns
hold WNS                 -0.14 ns
overflowing gcells       1,553
standard cells           548,646 um2
utilization              42.8%
======================== ============

The excerpts are ``001_timing.txt``, ``001_congestion.txt`` and
``001_utilization.txt``, and the placement is shown in ``001_place.png``.
