Run 141: spare-cell clusters on revision 2, the tapeout database
================================================================

``make final-r2-spares`` takes revision 2's routed database (run 140's make,
md5 30ca390e, the same as run 138's) and adds 39 clusters of spare cells in its
free sites (``flow/spares.tcl``). Only the clusters' 156 tie nets are routed, in
a scratch session from the patched DEF in which every other net is held as
special wiring (``flow/hold_route.tcl``). Their routes are spliced into the
patched DEF (``scripts/def_splice.py``), and the stage's database is read back
from it and compared with the start (``flow/def_import.tcl``). The finish stage,
the GDS, the spread check and the picture follow as for revision 2. The
specification's section "Spare cells" gives the plan.

The stage ran at 7 threads on the working tree of commit 88fe78b, beside the
sign-off part of run 140's ``make -j2 -k signoff`` and the repeat below.

What the stage did
------------------

From ``build/final_r2_spares/eco``::

    clusters: 39, tie nets: 156, fill cells taken out: 2465
    nets held: 41730
    nets routed: 156 of 156
    router markers: 0, antenna nets: 0
    cells added (fill aside): 702
    released cells moved: 0
    released cells removed: 0
    released cells resized: 0
    held nets with the same wiring: 41732 of 41732
    held nets with other wiring: 0
    listed nets routed: 156 of 156

The held nets' count includes the two supply nets, whose special wiring is
compared box by box. The router needed six passes from 167 markers to 0, and
its 156 nets have 6,548 um of wire (Metal1 69 um, Metal2 3,358, Metal3 2,952,
Metal4 169) and 2,175 vias. ``filler_placement`` put 336 fill cells back into
the gaps.

The spread check on the final database::

    clusters 39 of 18 cells each: sg13g2_a21oi_1 1 sg13g2_antennanp 1 sg13g2_buf_1 1 sg13g2_dlygate4sd1_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1 sg13g2_tielo 3
    spare area 8208.3 um2
    worst row site (1040.88 406.35) is 174.39 um from the nearest cluster (bound 200.0 um)
    PASS spread: 39 clusters, worst distance 174.39 um

It also checks the spare state, and found every input tied in its cluster (the
flops' ``CLK`` and ``RESET_B`` low), no spare output loaded, no tie net above
eight loads, ``dont_touch`` on the 663 spare gates and tie cells and on none of
the 39 flops. Fifteen clusters moved their anchor by 25 um across or 20 um up or
down to find clear pins, and ten points on SRAMs moved to the nearest row.

``runs/141_spares.png`` shows the layout with every spare cell in red and the
SRAMs outlined in blue. A flop with its tie cell often stands apart from its
cluster, because it needs 35 free sites in a row.

Before and after
----------------

================================ ==================== ====================
Figure                           revision 2 (run 140) with spares (run 141)
================================ ==================== ====================
setup, slow corner (flow)        +0.013 ns            +0.013 ns
hold, fast corner (flow)         +0.032 ns            +0.032 ns
hold, slow corner (flow)         +0.165 ns            +0.165 ns
cell area                        651,341 um2          659,549 um2
free-core utilization            54.99%               55.68%
cells added, moved, removed      .                    702, 0, 0
nets routed                      .                    156 (the tie nets)
router markers, antenna nets     .                    0, 0
power, IR drop                   35.51 mW, 0.103%     SIGNOFF_POWER
================================ ==================== ====================

The timing figures are the finish stage's ``timing.rpt`` (both corners in one
session) and agree to the picosecond, since no released net changed. The
revision 2 power and IR figures are sign-off's of run 138.

The project's own checks on the final database: ``check-utilization`` passed
(55.68%, bounds 54 to 56%), ``check-frozen`` against the base passed (die, 72
pins and 8 SRAMs identical), and ``check-floorplan`` passed with "39 spare
flops tied outside the chains". ``check-clocks`` and ``check-scan`` failed on
the spare flops, see below.

SIGNOFF_SECTION

Repeat
------

The stage was run a second time into another folder at the same time
(``make SPARES_BUILD=/var/cache/hapuku/spares/repeat``), also at 7 threads:

======================== ================================== ==================================
File                     build/final_r2_spares              repeat
======================== ================================== ==================================
eco/hapuku_dsp.odb       a2574c47f7699ab313320745e8e666db   a2574c47f7699ab313320745e8e666db
final/hapuku_dsp.odb     5be224e9acb1b9f12c35f6db90bb2f67   5be224e9acb1b9f12c35f6db90bb2f67
final/hapuku_dsp.def     69ff3f944e093addcff5bcacd2c86529   69ff3f944e093addcff5bcacd2c86529
final/hapuku_dsp.gds     f88d169e4404ee7538b76924452502df   82a5299a709ccd0877b3bf1930a3db11
======================== ================================== ==================================

The two GDS files differ only in the 408 bytes of KLayout's time stamps
(``BGNLIB`` and ``BGNSTR`` of 204 structures). With those dates zeroed both read
6a0bfae77a09cef55e376d23e78fbbc2. ``scripts/stream_gds.py`` writes the time
stamps for every revision, so no GDS of the project repeats byte for byte. The
databases and the DEF do.

The make took 14 min 41 s of wall clock: 4 min 20 s to place the clusters,
7 min 56 s in the scratch routing session (most of it the router's pin access
over the whole design), 35 s to read the DEF back and check it, and 1 min 35 s
for the finish stage, the GDS, the spread check and the picture.

Checks that must fail
---------------------

* The spread check on a copy of the final database with cluster c09 taken out
  (``tests/faults/spare_removed.tcl``): ``FAIL spread: row site (795.60 213.57)
  is 244.53 um from the nearest cluster``, exit status 1. It is the sign-off
  fault ``spare_cluster_removed``.
* ``flow/def_import.tcl`` on a spliced DEF with one point of the held net
  ``_00579_`` moved by a track: ``FAILED 1 held nets with other wiring``.
* ``scripts/def_splice.py`` with a held net in the list:
  ``ERROR _00579_ has no routing in .../routed.def``.

Passes before this one
----------------------

* Trials in a scratch folder placed each spare in the nearest fill gap. The tie
  nets then took 10 km of wire, and the router stopped at 397 markers, shorts
  on Metal2 with held wires over the spares' pins. The router's pin access does
  not look at other nets' wires, so the stage now places a spare only where
  its pins are clear (the section "Spare cells" gives the rule).
* The first pass of this stage ended at 2 markers, both on ``RESET_B`` of
  ``spare_c08_flop`` under a Metal2 wire of ``net11078``. The flop then had to
  be clear, and went further when it was not.
* The second pass routed clean, but its anchors, tried up to 50 um away, left a
  row site 214.47 um from the nearest cluster, and the spread check stopped the
  make. Anchors now move at most 25 um across and 20 um up or down.
* The third pass allowed other cells a blocked pin at a cost of 40 um and ended
  at 4 markers in c07 and c16. Now every cell must be clear.

Open
----

* ``check-clocks`` fails on the spare flops: ``FAIL arrivals no rising clock
  arrival at spare_c00_flop/CLK in the slow corner``. ``check-scan`` fails
  with ``39 of 4437 scan flops are on no chain``. Both checks count every scan
  flop, as the floorplan check did before it learned tied spare flops, so
  ``make signoff-final-r2-spares`` stops at them until they do.
* The whole sign-off was not run. SIGNOFF_OPEN
* Two of the four hold delay cells of the revision 2 replay come from a cluster
  127 and 170 um from their SRAM pins, and two of the three clusters of the
  patch are 108 and 177 um from its nearest cell.
