Run 007: read registers placed before the chain order
=====================================================

The read registers are now placed in front of their SRAM pins in the scan
stage, before its first placement, so that the chains are ordered with the
registers where they stay. They are held fixed until the global placement of
the placement stage. The channels were still 75.6 um wide.

Timing stayed clean (10 endpoints at up to -0.129 ns before repair, +0.05 ns
after placement), but global routing ended with 117 overflows::

  Metal3          188655         92801           49.19%             1 /  0 /  7
  Metal4          248945         44070           17.70%             1 /  2 / 85
  Metal5          371903         55152           14.83%             3 /  1 / 25
  Total           911224        241303           26.48%             5 /  3 / 117

Counted by gcell centre, 107 gcells overflow, and 106 of them lie within strip
A, in its channels or over its SRAMs. The scan chains were therefore not the
main load.
With the registers in the channel, all of its read data, addresses, write
data and control leave through the east mouth, which at 75.6 um is too
narrow. A trial in a separate build area with the same scripts and 90.72 um
channels (24 rows) routed without overflow, and run 008 adopts it.

======================== ============ ============
Result                   Run 006      Run 007
======================== ============ ============
setup WNS, func, slow    +0.11 ns     +0.05 ns
setup TNS                0.00 ns      0.00 ns
hold WNS                 -0.45 ns     -0.42 ns
overflowing gcells       85           117
standard cells           562,551 um2  559,741 um2
utilization              48.4%        48.2%
======================== ============ ============

The excerpts are ``007_timing.txt``, ``007_congestion.txt`` and
``007_utilization.txt``, with the placement in ``007_place.png``.
