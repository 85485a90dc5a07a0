Run 009: wider lower channels, separated SRAM pairs and the outline from run 105
=================================================================================

Run 105 left two kinds of markers that the floorplan caused. The router's 178
shorts and spacing markers all lay in strip A's lower channel, which its cells
covered to 83% (measured on run 105's final database)::

  channel        cells um2   of um2   tree  hold  flops  ties
  A lower          31,650    37,947    102   225    295   220
  A upper          12,561    37,947     23    35     81   220
  B lower          28,412    37,947     85   145    258   205

The sign-off DRC found 1,298 M2.b and 262 NW.b1 markers along the line where
the two pairs of each strip abutted (y = 669.64 um). A test layout of two
abutting SRAMs alone, run through the kit's deck, gave 14 M2.b markers: the
SRAMs' Metal2 shapes end 0.025 um from their edge, so two of them face each
other 0.05 um apart. With 1.89 um or 3.78 um between them the test was clean.

The fix is in the floorplan only. The lower channels grow from 90.72 um to
113.40 um (30 rows), the pairs stand 3.78 um apart, and the outline is sized
again on run 105's routed cell area of 603,725 um2 at 51%: core 1589.76 x
994.14 um, die 1609.92 x 1016.82 um. The floorplan check gained an SRAM
spacing test, which fails on run 008's placement (two pairs 0.00 um apart) and
passes here.

Placement gave a worst setup slack of +0.20 ns (ideal clocks, slow corner),
hold -0.49 ns before any hold repair, and no global-route overflow::

  Metal2          103873         51642           49.72%             0 /  0 /  0
  Metal3          191342         90630           47.37%             0 /  0 /  0
  Metal4          255474         39410           15.43%             0 /  0 /  0
  Metal5          377314         50243           13.32%             0 /  0 /  0
  Total           928003        231925           24.99%             0 /  0 /  0

======================== ============ ============
Result                   Run 008      Run 009
======================== ============ ============
setup WNS, func, slow    +0.24 ns     +0.20 ns
hold WNS (before repair) -0.43 ns     -0.49 ns
overflowing gcells       0            0
standard cells           562,058 um2  561,731 um2
utilization              48.4%        47.4%
======================== ============ ============

A trial in a separate build area replaced the repair's buffer chains on the
one-hot selects with balanced trees of our own before global placement (311
nets, 1,983 buffers). It placed at +0.06 ns, worse than without, and was
dropped. A second trial with the repair's gain-based buffering stopped at once
(the option is deprecated and gave EST-0104).
