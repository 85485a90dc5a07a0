Run 110: row halo under the SRAMs and the ECO on extracted routes
=================================================================

This run rebuilds the floorplan with cell rows kept 2.6 um above and below
each SRAM (2.0 um before), for the two NW.b1 markers that run 108's DRC found
under the top SRAMs, and takes the whole flow from there in a third build
area. The ECO stage has two more steps: drivers of nets over the transition
limit on the scaled SPEF are sized up in place (a new size keeps the net and
its parasitics), and nets that the detailed router left with a marker are
routed again.

========================= =========== ========= =========
Stage                     runs 009,   run 109   run 110
                          106-108
========================= =========== ========= =========
placement setup (nominal) +0.20 ns    +0.20 ns  +0.04 ns
tree stage setup, slow    +0.197      +0.128    +0.072
global route setup, slow  +0.131      +0.128    +0.151
global route hold, fast   -0.026      -0.208    -0.197
gcells over capacity      1           0         5
router passes / markers   8 / 0       9 / 0     16 / 3
========================= =========== ========= =========

Runs 106 to 108 estimated with the nominal capacitance, runs 109 and 110 with
the scaled one.

The router stopped after 16 passes with 3 markers, all one short between
``fir.read_data[203]`` and a VSS pin of SRAM 6 on Metal4, and an antenna round
(2 nets) left 6 markers on the same net. By the scaled SPEF of the detailed
routes::

  slow  setup worst   -0.110 ns  total     -0.231 ns
  slow  hold worst    -0.060 ns  total     -0.060 ns
  fast  hold worst    -0.120 ns  total     -0.169 ns

The ECO sized up 35 of 63 drivers of slow nets (28 had no larger size),
resized 72 cells and added 57 buffers and 5 hold buffers on the estimates,
and routed 904 nets again, the marked one among them. The router ended clean
and one antenna round (4 nets) left none. Final database, scaled SPEF::

  slow  setup worst   -0.083 ns  total     -0.114 ns
  slow  hold worst     0.123 ns  total      0.000 ns
  fast  setup worst    1.887 ns  total      0.000 ns
  fast  hold worst     0.028 ns  total      0.000 ns

The scaled SPEF reads about 0.14 ns more pessimistic than sign-off here:
sign-off's partial run on the same database gave +0.055 ns setup and
+0.055 ns hold, with every slack item met in both modes, and passed routing
and antenna. It still found 42 pins over 0.75 ns at the slow corner (worst
0.968 ns, from 180 in run 109) and one clock pin at 168.6 ps at the typical
corner (150 ps allowed), on a leaf net of the mixer that the ECO routed
again. Utilization is 51.2% (606,964 um2 of cells). The whole sign-off run on
this database (both modes, every corner, commit 229e0f6) ended SIGNOFF OPEN:
27 checks pass, among them slack, DRC (0 markers over 862 rules, in 68
minutes), LVS, routing, antenna and IR drop (VDD 0.057%, VSS 0.085% with 105
feed points per net), and clocks and electrical stay open with the figures
above. Its figures are in ``runs/signoff.csv`` and the excerpts in
``110_timing.txt`` and ``110_drc.txt``.
