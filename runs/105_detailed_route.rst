Run 105: detailed routing, fill and the final database
======================================================

The detailed router ran on run 104's database with 14 threads and stopped after
16 passes. An earlier attempt without that limit still had 196 markers after 13
passes, at two minutes a pass, and was stopped. The count fell from 11,146 after
the first pass to 2,608, 224 after eight passes and 178 at the end. Pass 16
alone took 15 minutes.

All 178 markers lie in strip A's lower channel (west of x = 430 um, y between
440 and 600 um), the region that global routing had left over capacity after
the clock tree stage::

  164 violation type: Short
   14 violation type: Metal Spacing
  139 on Layer Metal4, 39 on Layer Metal5

So the cause is the same as in runs 102 and 104: the channel holds the SRAM
pins of two SRAMs, their read registers, and the tree buffers, delay cells and
hold buffers that the clock tree stage adds there. The fix belongs in the
floorplan (a wider lower channel in strip A, or fewer cells in it) and was not
made in this pass. ``check_antennas`` finds 5 nets with a violation after
detailed routing.

Fill uses ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only (153,169 cells). The
finish stage then wrote the final database, DEF, netlists and a SPEF from one
extraction at nominal RC. Its own timing at both corners::

  slow  setup worst   -0.600 ns  total     -2.390 ns
  slow  hold worst    0.124 ns  total      0.000 ns
  fast  setup worst    1.800 ns  total      0.000 ns
  fast  hold worst   -0.054 ns  total     -0.176 ns

The worst setup path runs from ``mixer.round_load`` through a chain of small
buffers (the Liberty fanout limit of 8 splits its nets into trees of
``buf_1`` and ``buf_2``) to the stem-select multiplexer of SRAM 2's address,
and then to ``A_ADDR[0]`` (-0.60 ns). The next ones are the mixer lanes' sum
and carry registers (-0.36 to -0.21 ns), which run 7 and placement had
already shown with the least margin. The fast-corner hold misses are on scan
data inputs of read registers (-0.05 ns).

The utilization by the specification's definition::

  core area           1558007 um2
  SRAM area            395908 um2
  cell area            603725 um2
  utilization            52.0 %

The GDS was streamed with KLayout from the DEF and holds 289,887 vias from the
technology LEF. The layout picture is ``105_route.png``, and the excerpts are
``105_timing.txt`` and ``105_drc.txt``. The sign-off run on this database is
recorded in ``runs/signoff.csv``.
