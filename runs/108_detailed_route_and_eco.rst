Run 108: detailed routing on the wider channels and the first routed ECO
========================================================================

The detailed router ran on run 107's database with 14 threads. With the wider
lower channels it converged in eight passes, against run 105's 178 markers
left after 16::

  pass      0      1     2    3   4  5  6  7  8
  markers   11555  2477  1963 75  12 5  3  3  0

``check_antennas`` then found 3 nets over the ratio. Two rounds of diodes and
rerouting left none (3, then 1, then 0 nets), each round a full pass of the
router of about four minutes.

The routed ECO stage is new. Its first trial extracted the parasitics in the
same session and stopped in the router with DRT-1010 (non-orthogonal wires on
SRAM pin nets): extraction rewrites the routes in the session. Extraction now
runs in a session of its own. The second trial let legalization move the
neighbours of every new or resized cell, tore up 986 nets, and left 8 antenna
nets; its antenna round then stopped with DRT-0352 (congested guides). In the
third, every unchanged cell is locked during legalization, so 263 nets were
routed again, and one antenna round (5 nets) left none. The router ended clean.

Timing on the final database, nominal extraction::

  slow  setup worst   -0.008 ns  total     -0.008 ns
  slow  hold worst     0.178 ns  total      0.000 ns
  fast  setup worst    1.751 ns  total      0.000 ns
  fast  hold worst     0.049 ns  total      0.000 ns

Utilization is 51.1% (605,375 um2 of cells). A partial sign-off run on this
database (corners, parasitics, slack, clocks, electrical, routing, antenna)
passed routing, antenna, clocks, corners and parasitics, and found:

* setup, func, slow: -0.100 ns on 9 endpoints (``mixer.stem_select[0]`` into
  the lane 1 sum registers); sign-off takes 1.12 times the nominal
  capacitance at the slow corner, which the flow did not;
* recovery, shift, slow: -0.938 ns from ``ring_rst_n`` through the bypassed
  FIFO reset synchronizer into the result register, the same case as ``rst_n``
  in run 105 but from the other port;
* 79 pins over 0.75 ns at the slow corner: the scan enable's buffer tree, which
  the repair skips because case analysis holds it, and one net behind
  ``mixer.round_load`` (1.55 ns).

The next run scales the extracted capacitance as sign-off does (1.12 and 0.88)
in the ECO and the final report, frees the scan ports during the ECO's
electrical repair, and bounds both reset ports alike in the shift mode.
