Run 006: read registers at their SRAMs, placement stage
=======================================================

To keep the read data of each SRAM in its own channel, the placement stage
now puts each read register in front of its ``A_DOUT`` pin before global
placement. The registers go in the rows nearest the SRAM, in the order of
their pins, in whichever of the four nearest rows keeps them closest to the
pin, and they are held fixed while the global placement runs. After
legalization all 256 registers sat within one row of their places, for
example those of ``tables[2]`` at y = 552 to 559 um under its pin edge at
566 um.

Timing was unaffected (+0.11 ns after placement, two endpoints repaired), but
global routing got worse, with 85 overflows against 10 in run 005::

  Metal2          101721         48664           47.84%             0 /  1 /  2
  Metal4          248945         42179           18.10%             0 /  1 / 74
  Metal5          371903         60486           16.26%             1 /  1 /  9
  Total           911224        246219           27.02%             1 /  3 / 85

Nearly all of them are again at strip A's lower channel, at its east mouth and
across the two SRAMs. The likely cause is the scan chains. They had been
ordered in the scan stage with the registers where the placer first put them,
near the tree, so moving the registers into the channels brought a scan-data
net into the channel for most of them. The next run places the registers in
the scan stage, before the chain order is taken, and keeps them fixed through
to this stage's global placement.

======================== ============ ============
Result                   Run 005      Run 006
======================== ============ ============
setup WNS, func, slow    +0.14 ns     +0.11 ns
setup TNS                0.00 ns      0.00 ns
hold WNS                 -0.43 ns     -0.45 ns
overflowing gcells       10           85
standard cells           561,657 um2  562,551 um2
utilization              48.3%        48.4%
======================== ============ ============

The excerpts are ``006_timing.txt``, ``006_congestion.txt`` and
``006_utilization.txt``, with the placement in ``006_place.png``.
