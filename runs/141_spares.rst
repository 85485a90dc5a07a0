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

The figures below are from the fifth pass, which started at 00:55 on
2026-12-23, at 7 threads, on the working tree of commit 22f7771, beside the
sign-off part of run 140's ``make -j2 -k signoff`` and the repeat below.

What the stage did
------------------

From ``build/final_r2_spares/eco``::

    clusters: 39, tie nets: 156, fill cells taken out: 2466
    held nets: 41730 with 664112 shapes, nets to route: 156
    nets routed: 156 of 156
    router markers: 0, antenna nets: 0
    cells added (fill aside): 702
    released cells moved: 0
    released cells removed: 0
    released cells resized: 0
    held nets with the same wiring: 41732 of 41732
    held nets with other wiring: 0
    listed nets routed: 156 of 156

The held nets' count in the last check includes the two supply nets, whose
special wiring is compared box by box. The router needed six passes from 169
markers to 0, and the tie nets have 6,573 um of wire (Metal1 92 um, Metal2
3,374, Metal3 2,903, Metal4 204) and 2,167 vias. ``filler_placement`` put 340
fill cells back into the gaps.

The spread check on the final database::

    clusters 39 of 18 cells each: sg13g2_a21oi_1 1 sg13g2_antennanp 1 sg13g2_buf_1 1 sg13g2_dlygate4sd1_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1 sg13g2_tielo 3
    spare area 8208.3 um2
    worst row site (1040.88 406.35) is 174.39 um from the nearest cluster (bound 200.0 um)
    PASS spread: 39 clusters, worst distance 174.39 um

The same check found every spare input tied in its own cluster (the flops'
``CLK`` and ``RESET_B`` low), no spare output loaded, no tie net above eight
loads, and ``dont_touch`` on the 663 spare gates and tie cells and on none of
the 39 flops. Ten points on SRAMs moved to the nearest row, and 15 clusters
moved their anchor by 25 um across or 20 um up or down to find clear pins.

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
power (sign-off workload)        35.51 mW (run 138)   35.52 mW
IR drop, worst rail              0.103% (run 138)     0.103%
================================ ==================== ====================

The timing figures are the finish stage's ``timing.rpt`` (both corners in one
session) and agree to the picosecond, since no released net changed.

The project's own checks on the final database: ``check-utilization`` passed
(55.68%, bounds 54 to 56%), ``check-frozen`` against the base passed (die, 72
pins and 8 SRAMs identical), and ``check-floorplan`` passed with "39 spare
flops tied outside the chains". ``check-clocks`` and ``check-scan`` failed on
the spare flops, see below.

Sign-off, in part
-----------------

``signoff run signoff/hapuku_dsp_final_r2_spares.toml --only layout,project,frozen``
on this database, with the views rebuilt (``make views-final-r2-spares``)::

    PASS  rebuilt      6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       8 of 8 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       3 of 3 items passed
    ERROR goals        10 of 14 items passed
    ERROR record       0 of 1 items passed

Routing has 0 violations, opens or shorts. The frozen check against revision 2
counts 663 cells added (the spare gates and tie cells, the 39 flops being
allowed by the except list under clock tree and logic), 0 removed, resized or
moved, and 156 nets rerouted, the tie nets. Power in the workload is 35.52 mW and
the worst rail drops 0.103% (1.23 mV on VDD), as for revision 2. The four goals
in error are the bench's latency and frame figures, which the groups left out do
not measure, and ``runs/signoff.csv`` has no row for this design yet. The three
faults (SRAM moved, pins swapped, cluster taken out) were each caught.

Repeat
------

The stage ran a second time into another folder at the same time
(``make SPARES_BUILD=/var/cache/hapuku/spares/repeat``), also at 7 threads:

======================== ================================== ==================================
File                     build/final_r2_spares              repeat
======================== ================================== ==================================
eco/hapuku_dsp.odb       9196625cb0cf305c72cb59f797426e83   9196625cb0cf305c72cb59f797426e83
final/hapuku_dsp.odb     e55ab7fa8d12490049278069603b129a   e55ab7fa8d12490049278069603b129a
final/hapuku_dsp.def     8709e8019a117fb7c6130cf0236da8e2   8709e8019a117fb7c6130cf0236da8e2
final/hapuku_dsp.gds     4dbee575c61e2b780d95376f0f05c94d   536b366e704dab7471858b90df220a57
======================== ================================== ==================================

The two GDS files differ only in KLayout's time stamps (``BGNLIB`` and
``BGNSTR`` of 204 structures, 408 bytes). With those dates zeroed both read
cb6bc1871f8820820a6213ac5806fb36. ``scripts/stream_gds.py`` writes the time
stamps for every revision, so no GDS of the project repeats byte for byte. The
databases and the DEF do.

The make took 12 min 51 s of wall clock: 4 min 39 s to place the clusters,
5 min in the scratch routing session (most of it the router's pin access over
the whole design), 1 min 5 s to splice, read the DEF back and check it, and
2 min 6 s for the finish stage, the GDS, the spread check and the picture. The
repeat took 12 min 19 s.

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
  nets then took 10 mm of wire, and the router stopped at 397 markers, shorts
  on Metal2 with held wires over the spares' pins. The router's pin access does
  not look at other nets' wires, so the stage now places a spare only where
  its pins are clear (the section "Spare cells" gives the rule).
* The first pass ended at 2 markers, both on ``RESET_B`` of ``spare_c08_flop``
  under a Metal2 wire of ``net11078``. The flop must now be clear, and goes
  further when it is not.
* The second pass routed clean, but its anchors, tried up to 50 um away, left a
  row site 214.47 um from the nearest cluster, and the spread check stopped the
  make. Anchors now move at most 25 um across and 20 um up or down.
* The third pass let other cells keep a blocked pin at a cost of 40 um, and
  ended at 4 markers in c07 and c16. Every cell must now be clear.
* The fourth pass routed clean and passed every check of the stage, but
  sign-off's routing check found 13 markers (3 shorts and 8 spacing markers on
  Metal2, a short on Metal3), all between tie nets and held nets, at places
  such as a Metal2 patch of ``net10334`` at (559.68, 273.69) um. The wire path
  iterator leaves out the router's patches (``RECT`` in the DEF), 82,063 of
  them in this design, so the scratch session had not held them, and neither
  the stage's comparison nor its placement had seen them. All three now read
  the patches from the wire's opcodes.

Open
----

* ``check-clocks`` fails on the spare flops: ``FAIL arrivals no rising clock
  arrival at spare_c00_flop/CLK in the slow corner``. ``check-scan`` fails
  with ``39 of 4437 scan flops are on no chain``. Both count every scan flop,
  as the floorplan check did before it learned tied spare flops, so
  ``make signoff-final-r2-spares`` stops at them until they do.
* The whole sign-off was not run: function, logic (equivalence with revision
  2's netlist among it), timing and the DRC and LVS decks are still to come, and
  the design has no row in ``runs/signoff.csv``.
* Two of the four hold delay cells of the revision 2 replay come from a cluster
  127 and 170 um from their SRAM pins, and two of the three clusters of the
  patch are 108 and 177 um from its nearest cell.
* The stage has no router check of its own on the final database, with every
  net as an ordinary wire. Sign-off's routing check is the one that found the
  fourth pass's markers.
