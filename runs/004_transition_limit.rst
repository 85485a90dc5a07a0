Run 004: transition limit
=========================

In run 003 the worst path after setup repair lost 1.81 ns in one
``o21ai_1`` that drove a 0.16 pF wire with a 2.37 ns transition. The kit's
Liberty allows 2.5 ns, so neither the electrical repair nor the setup repair
saw anything to fix while the path still met timing. At run 003's placement,
290 pins were above 1.0 ns and 833 above 0.75 ns. The constraints now limit
transitions to 0.75 ns, a tenth of the core clock period, in both modes.

The electrical repair after placement then found 78 slew and 41 capacitance
violations and inserted 881 buffers on 118 nets, which added 0.8% of cell
area. Before setup repair only 5 endpoints failed, with a worst slack of
-0.154 ns against -1.166 ns in run 003. Setup repair needed 3 buffers and 3
pin swaps, and after legalization the worst slack is +0.09 ns::

  worst slack max 0.09
  tns max 0.00
  worst slack min -0.25

Two pins are left at 0.79 and 0.76 ns after legalization, just above the
limit. The global route ends without overflow, after a few extra iterations,
in 1 min 38 s.

All the critical paths start at ``mixer.stem_select[0]``. The select drives
the gain multiplexer of both lanes through a buffer tree of seven stages, and
the selected gain then travels over a long wire (three buffers) to the
multiplier, which has 15 levels of partial products and carry-save adders up
to the lane's sum register. This is 20 logic levels and 13 buffers, with 3.4
ns spent before the multiplier starts. It meets timing at placement, but it is
the path with the least margin for the clock tree to eat into, and the RTL can
remove the select and the wire from it by registering the selected gain next
to the multiplier.

The placed cells come to 559,550 um2, 25.7% over synthesis, and 48.6% of the
core left by the SRAMs. With 6% for the clock tree and hold repair that would
route at 51.5%, so the outline was derived again from this run for run 005.

======================== ============ ============
Result                   Run 003      Run 004
======================== ============ ============
setup WNS, func, slow    0.00 ns      +0.09 ns
setup TNS                0.00 ns      0.00 ns
hold WNS                 -0.42 ns     -0.25 ns
overflowing gcells       0            0
standard cells           555,442 um2  559,550 um2
utilization              48.2%        48.6%
======================== ============ ============

The excerpts are ``004_timing.txt``, ``004_congestion.txt`` and
``004_utilization.txt``, with the placement in ``004_place.png``.
