Run 003: wider channels, outline for this netlist
=================================================

Run 002 overflowed only at the east mouth of strip A's lower channel. Strip A
is flush with the west edge, so its channels open only toward the tree column,
and each one carries the address, write data, read data and control of two
SRAMs besides the read registers and history bits that sit in it. The channels
were widened from 50.4 um to 75.6 um (20 rows). The strips are then 626.3 um
tall, which leaves a band of 356.5 um below them. A trial with 64.26 um (17
rows) still ended with 49 overflows after the router's extra iterations,
so the wider channel was kept. It also leaves room for the hold delay cells
that go in front of the SRAM pins.

The RTL now registers the table command port and decodes the mixer and EQ
operand selects a cycle early. Its synthesis gives 445,292 um2. The outline
was reduced to a core of 1574.88 x 982.80 um from the growth measured in run
002. No placement blockage was needed over the channels.

Global routing now ends without overflow, and in 1 min 29 s instead of the
4 min 21 s that run 002 spent in extra iterations::

  [INFO GRT-0096] Final congestion report:
  Metal2          100924         51253           50.78%             0 /  0 /  0
  Metal3          186741         87790           47.01%             0 /  0 /  0
  Metal4          245640         40855           16.63%             0 /  0 /  0
  Metal5          369226         47742           12.93%             0 /  0 /  0
  Total           902531        227640           25.22%             0 /  0 /  0

Before setup repair, 97 endpoints failed with a worst slack of -1.166 ns, all
in the mixer's second lane. Setup repair brought them to 0.00 ns with 29
upsized cells and 10 buffers. The worst path after repair still contains an
``o21ai_1`` that drives a 0.16 pF wire with a 2.37 ns transition (1.81 ns of
the path), which the kit's 2.5 ns transition limit allows. The next run adds a
0.75 ns transition limit to the constraints so that the electrical repair
buffers such wires.

The placed cells come to 555,442 um2, 24.7% over synthesis, and 48.2% of the
core left by the SRAMs. Hold is at -0.42 ns before any hold repair.

======================== ============ ============
Result                   Run 002      Run 003
======================== ============ ============
setup WNS, func, slow    +0.01 ns     0.00 ns
setup TNS                0.00 ns      0.00 ns
hold WNS                 -0.26 ns     -0.42 ns
overflowing gcells       84           0
standard cells           555,052 um2  555,442 um2
utilization              47.2%        48.2%
======================== ============ ============

The excerpts are ``003_timing.txt``, ``003_congestion.txt`` and
``003_utilization.txt``, with the placement in ``003_place.png``.
