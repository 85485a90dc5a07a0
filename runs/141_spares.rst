Run 141: spare-cell clusters on the final revision 2
=====================================================

``make final-r2-spares`` (``flow/spares.mk``) took revision 2's routed
database from run 140 (md5 30ca390e, the same as run 138's) and added spare
clusters in free sites, with every released cell locked. Only the clusters'
tie nets were routed, in a scratch session from the DEF in which every other
net was made special (``flow/hold_route.tcl``), on Metal1 to Metal4. Their
routes were spliced into the patched DEF (``scripts/def_splice.py``) and the
database was read back from it (``flow/def_import.tcl``). Stage figures are
from the build of 23:39 to 23:56 on 2026-12-22 at seven threads, with other
jobs on the machine.

What the stage made
-------------------

::

    lattice: 39 points, pitch 264.96 um across, 184.83 um between rows
    clusters 39 of 18 cells each: sg13g2_a21oi_1 1 sg13g2_antennanp 1
      sg13g2_buf_1 1 sg13g2_dlygate4sd1_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1
      sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1 sg13g2_sdfrbpq_1 1
      sg13g2_tiehi 1 sg13g2_tielo 3
    spare area 8208.3 um2
    nets held: 41730, nets routed: 156 of 156
    router markers: 0, antenna nets: 0
    released cells moved: 0, removed: 0, resized: 0
    held nets with the same wiring: 41732 of 41732

The spares take 8,208 um2, 0.69% of the free core (1,184,536 um2), against a
budget of 0.7%. Every spare input is on one of its cluster's four tie nets
(at most eight loads each), the spare flops have CLK and RESET_B tied low,
and the spare gates carry dont_touch again after the DEF is read back. The
cluster diode covers a rerouted net's antenna in a later metal change.

================================ ================= =================
Figure (stage's own timing)      revision 2        with spares
================================ ================= =================
setup, slow corner               +0.013 ns         +0.013 ns
hold, fast corner                +0.032 ns         +0.032 ns
cell area                        651,341 um2       659,549 um2
free-core utilization            54.99%            55.68%
================================ ================= =================

Databases: routed database md5 deb54d07, GDS md5 55501e7f (this build).

What failed
-----------

The spread check failed on this build::

    worst row site (339.60 308.07) is 214.47 um from the nearest cluster (bound 200.0 um)
    FAIL spread: row site (339.60 308.07) is 214.47 um from the nearest cluster

The lattice of 39 points left one corner region, beside an SRAM strip, out
of reach once its cluster moved to free sites. The stage is not accepted, the
database is not pinned, and sign-off was not run on it. The routing method
(every other net held) did work here: no released net moved. Earlier
tries of the stage ended with 397, 100 and 46 router markers, mostly shorts
between tie nets and held wires over the spare pins, before this build
reached 0.
