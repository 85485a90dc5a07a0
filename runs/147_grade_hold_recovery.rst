Run 147: the grade's routed ECO gives back delay cells that have time to spare
==============================================================================

Run 146 left the 48 kHz grade at SIGNOFF FAIL on two checks: sign-off's antenna
check found ``net16113`` at a ratio of 262 on Metal3 (at most 200), and the
routed utilization was 56.26% against at most 56% (sign-off's goals check and the
project's own check). The grade revision 2, an ECO on the grade's database,
inherited the utilization. The RTL is that of commit 08a6e93, as in run 146; this
run changes the grade's routed ECO and the markers stage only, and starts from
run 146's detailed-routed grade database (``build/48k/droute``), which the
stage stamps kept.

Where the area was
------------------

Cell area of the grade by stage in run 146 (the project's utilization script's
count, fill left out), read off the held databases:

=====================  ============  ==========================================
stage                  cell area,    largest changes from the stage before
                       um2
=====================  ============  ==========================================
placed                 601,942
clock tree             644,317       +32,456 8x buffers (tree), +7,985 delay cells
global route           661,813       +5,748 delay cells, +4,269 8x buffers,
                                     +3,456 antenna diodes at the SRAMs
detailed route         661,862
routed ECO             666,464       +3,397 delay cells, +494 SRAM input cells
=====================  ============  ==========================================

The 1,049 delay cells (``sg13g2_dlygate4sd3_1`` and ``sd1_1``, 17,624 um2) are
hold cells, most of them ahead of scan data pins (gain, biquad, coefficient
shadow and history registers) and of SRAM inputs. On run 146's final grade with
sign-off's extracted parasitics, 943 of them sat on paths with 0.15 ns or more of
hold slack, and 494 kept 0.1 ns with a 1x buffer (7.3 um2) in place of the delay
cell (16.3 um2): 4,427 um2, which would have taken the grade to 55.89%. Many of
them were ahead of SRAMs 5 to 7, whose clocks the ECO's taps had moved 0.5 to
0.8 ns earlier after the repair had buffered their inputs for the late clock.

The ECO, as it now runs
-----------------------

``ECO_HOLD_RECOVERY`` (grade only, in the grade's ECO settings):

1. The SRAM clock taps, picked on the extracted routes as before, are made just
   after the incremental global route starts, so that the repairs see the SRAMs'
   new clocks.
2. The repairs run as before (estimate's hold margin 0.1 ns, SRAM input hold
   cells at 0.15 ns).
3. The extracted parasitics are read again, and each delay cell whose paths keep
   0.1 ns of hold slack with a 1x buffer in its place, or else with the smallest
   delay cell, takes it, one cell at a time; a swap is undone if the design's
   worst hold slack falls more than 1 ps below where it was or below the margin.
   The scan ports are free while it runs, so shift and capture paths count.

Trials that led there, each on run 146's detailed-routed grade:

- Swaps after the repair on the global-route estimate: 2 cells. A swap moves
  the cell's pins, the estimate then rebuilt the cell's nets from routes that no
  longer reached them (EST-0026), and the worst hold slack read 0.1 ns lower
  after a trial swap and its undo; a full new estimate put it back.
- Taps and swaps before the repair, on the extracted parasitics: 385 cells,
  2,462 um2; the estimate's hold repair at 0.1 ns then put back 255 hold buffers
  and 57 SRAM input cells, 664,983 um2 before routing (56.14%).
- A hold repair on the extracted parasitics as well: 17 buffers, but the
  estimate then stopped in the design repair with RSZ-0074 on ``net9192`` (route
  to 1 pin of 3), also with the incremental global route ended and started again
  after it. Taken out.
- Swaps after the repairs on the extracted parasitics read again, the ECO's own
  new delay cells left out: 440 cells, 2,961 um2, 663,161 um2 before routing
  (55.99%), stopped as too close to 56% for the revision 2 as well.
- The same with the ECO's own delay cells swapped too: 607 cells, 4,278 um2,
  661,844 um2 before routing (55.87%). This is the ECO of run 147's grade.

The first complete ECO stopped in its antenna round: ``repair_antennas``
routes its diodes' nets in an incremental global route, which marked the guides
congested where the marker rounds had left overflow, and the detailed router
refused them (DRT-0352). The antenna repair now may leave congestion
(``-allow_congestion``), in the ECO and in the markers stage; the second ECO
ended with 0 antenna nets (9 repaired) and the markers stage with 0 router
markers and 0 antenna nets (14 marker nets, one antenna net repaired).

First sign-off: hold at SRAM 5
------------------------------

With the ECO above, the grade's routed utilization was 55.88% by the project's
check, and sign-off (``signoff run --record``) passed the antenna and goals
checks and every other check but one: slack, hold at every corner, worst
-0.206 ns at the fast corner from ``tables.ring_entry[5]`` to SRAM 5's
``A_ADDR[5]`` (11 of 9,223 endpoints). SRAM 5's clock tap had drawn a new branch
from ``delaybuf_24_clk``, which drove 257 fF and reached the SRAM at 0.32 ns of
transition and 0.12 ns of wire delay; the SRAM's hold time rose to 0.55 ns. The
ECO's swaps were judged on the extraction of the detailed route, in which that
branch has no wire, so they took the delay cells ahead of SRAM 5's inputs
down to 1x buffers (156 of the 443 swapped cells that predate the ECO sat in
the fan-in of SRAMs 5 to 7). Leaving those cells out would have cost about
1,400 um2 and put the grade back at 56.0%.

Hold on the routed database
---------------------------

So the grade gets a last timing step on the routed database, as a scripted
ECO after the markers stage (``flow/hold_eco.tcl``, ``ROUTED_HOLD_MARGIN`` =
0.05 ns in the grade's routed hold settings): the markers stage's database is
extracted in a session of its own, every endpoint pin below 0.05 ns of hold
slack (capture and shift) gets a delay cell in front of it, only the new cells
move, and the changed nets are routed. Output ports are left to their port
budget, and the step stops if more than 50 pins are below the margin. Two
trials stopped early and were discarded: one read the constraints before the
clock tree flag and found 281 pins at down to -1.8 ns (the guard above comes
from it), and one looked pins up by name, which missed SRAM bus pins.

The markers stage
-----------------

Nets that the markers stage routes again now get the ECO's antenna rounds
(``repair_antennas`` and a detailed route, twice at most), with the fill taken
out for the diodes and put back after. Tried on run 146's ECO database, the
rounds put three diodes on ``net16113`` 25 to 45 um from the pin, and the net
still read 383 on Metal3: the rounds do not clear a net like that one, whose long
Metal3 run ends on the gate. It is listed as a weakness below.

The base and the final revision
-------------------------------

The base's and the final revision's ECO and markers stages ran again with the
changed scripts (their code paths of this run are off for them) and gave the same
databases: the base's final database has md5 40025cec before and after.

Run 147's grade, as signed off (flow of commit e9b78ff)
-------------------------------------------------------

``make grade`` reran the ECO, markers stage (with the routed hold step), finish
and GDS from run 146's detailed route. The routed ECO made the three taps, its
hold repair on the estimate added 198 hold buffers and 33 SRAM input cells, the
swaps gave 607 cells a smaller one (4,278 um2), and it ended with 0 antenna nets
(9 repaired) and 117 router markers on 14 nets, which the markers stage routed
again to 0 markers and 0 antenna nets. The routed hold step found SRAM 5's
inputs at down to -0.238 ns on the routed database's own extraction, which
agrees with sign-off's -0.206 ns on the first layout, and added 30 delay cells
in two rounds (19 at SRAMs 5 and 6, 7 ahead of biquad scan data pins between
+0.029 and +0.049 ns); the 52 changed nets routed with 0 markers and 0 antenna
nets.

Own checks (floorplan, X, scan shift, utilization 55.92%, clock tree on the
CTS database, frozen outline) pass. ``signoff run signoff/hapuku_dsp_48k.toml
--record``: SIGNOFF PASS, 32 passed: setup +0.225 ns (slow corner, from
``mixer.stem_select[0]``), hold +0.0018 ns (``master_bit[1]`` output port at the
fast corner; the worst register path in the hold reports holds +0.073 ns),
34,611 cells, 37.5 mW, free core utilization 55.92%, DRC 0. The flow's own
timing report after the final stage reads -0.016 ns of hold at the fast corner
(total -0.031 ns) where sign-off reads +0.0018 ns; the difference was not
traced. Excerpts are in ``runs/147_excerpts.txt``.

The grade revision 2
--------------------

``make grade-r2`` ran the revision 2 ECO on run 147's grade database, then the
views, the project's own checks with the revision 2 settings, the frozen check
and ``signoff run signoff/hapuku_dsp_48k_r2.toml --record``: SIGNOFF PASS, 32
passed: setup +0.221 ns, hold +0.0024 ns (``master_bit`` ports), 34,247 cells
(the patched RTL's netlist), 37.5 mW, free core utilization 55.94%, DRC 0.

The own checks pass except the clock check, which for a revision 2 reads the
routed database in place of a clock tree database::

    FAIL clk slow: 4158 pins, insertion 1.847-2.404 ns (mean 2.192), spread 0.557 ns (bound 0.400)

The earliest pins are the clock pins of SRAMs 5, 6 and 7 (1.847, 1.996 and
1.982 ns at the slow corner on placement estimates), which the grade's ECO taps
on purpose; the same check on the grade's routed database gives the same figures,
and on the grade's clock tree database it passes. In run 146 the revision 2's own
checks had stopped at the placed-area check, so this check had not run on it.
It stays a listed miss; sign-off's clock checks pass.

CI and the other designs
------------------------

The base's and the final revision's ECO and markers stages ran again after each
change of their scripts in this run and gave byte-identical databases (base
final database md5 40025cec, final revision cdfb10f0, as in run 146), so their
run 146 sign-off stands for the flow of e9b78ff. CI (``.ci/run`` in a clean
clone with an empty HOME) passed at ac4bceb in 5 minutes 36 seconds.
