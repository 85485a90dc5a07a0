Run 109: the slow and fast corners estimated as sign-off extracts them
=====================================================================

Run 108 met setup by the flow's nominal extraction (-0.008 ns) but missed by
0.100 ns in sign-off, which takes the slow corner at 1.12 times the extracted
capacitance and the fast corner at 0.88 times. Scaling run 108's SPEF by
those factors moved the worst slack by 0.28 ns, because the paths that bind
(the mixer's one-hot selects into the lanes) are mostly wire. A first ECO
round on the scaled SPEF made things worse (-0.284 ns by the scaled SPEF,
-0.109 ns in sign-off): the repair estimated every net it touched from
wire-load models, and among other things left a 400 um net on a 1x buffer
at 1.6 ns of transition.

This run starts from run 009's placement in a separate build area and changes
three things:

* The clock tree and global routing stages read the platform's layer RC once
  for each corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast),
  so their repairs see what sign-off will see.
* The ECO reads the scaled SPEF for its report, but repairs on the global
  routes' estimates (scaled alike) instead of wire-load models.
* The ECO frees the scan ports during its electrical repair, since the repair
  skips nets that case analysis holds constant.

At placement the scaled estimate read -0.08 ns where the nominal one read
+0.20 ns. The tree stage repaired that to +0.128 ns, and global routing
(no gcell over capacity) kept +0.128 ns with hold at -0.21 ns at the fast
corner. The router was clean after 9 passes (11,919, 2,634, 2,285, 132, 25,
3, 3, 1, 1, 0), and one antenna round (4 nets) left none. By the scaled SPEF
of the detailed routes::

  slow  setup worst    0.052 ns      fast  hold worst   -0.196 ns

The ECO added 3 hold buffers and 2 buffers, resized 11 cells, and routed 29
nets again. Final database, scaled SPEF::

  slow  setup worst    0.030 ns  total      0.000 ns
  slow  hold worst     0.188 ns  total      0.000 ns
  fast  setup worst    1.773 ns  total      0.000 ns
  fast  hold worst     0.023 ns  total      0.000 ns

Utilization 51.3% (608,232 um2). A partial sign-off run on it passed slack in
both modes at every corner (the shift-mode reset bounds included), clocks,
routing and antenna. Electrical still found 180 pins over 0.75 ns at the slow
corner (worst 1.13 ns on a read register's output), which the estimates read
0.2 to 0.4 ns faster. On run 108's layout the sign-off DRC, complete this
time in 58 minutes, found only 2 NW.b1 markers, under the top SRAMs of both
strips (the first cell row below them 1.57 um from the SRAM's well); LVS was
clean.
