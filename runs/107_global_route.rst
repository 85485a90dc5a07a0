Run 107: global route on the wider channels
===========================================

Run 106's database, with the SRAM antenna diodes, the same layers and
adjustments as before, and these changes to the repair: the electrical repair
keeps a 20% margin on slew and capacitance, because sign-off extracts the slow
corner with maximum RC and found 543 pins over the 0.75 ns limit in run 105;
the hold repair keeps 0.25 ns of setup slack and a hold margin of 0.06 ns; the
last setup and electrical repair now follows the last hold repair; and
antenna repair runs up to three rounds.

Global routing left one gcell over capacity, against 83 in run 104::

  global route: 1 gcells over capacity
  slow  setup worst   -0.452 ns  total    -25.654 ns   (before repair)
  fast  hold worst    -0.060 ns  total     -0.299 ns   (before repair)

The repair fixed 160 slew misses with 172 buffers. The first hold repair
found 221 endpoints under the margin but could add only 2 buffers within the
setup guard; after the antenna diodes (24 diodes, no net left over the ratio)
the second one added 17. At the end of the stage::

  slow  setup worst    0.131 ns  total      0.000 ns
  slow  hold worst     0.084 ns  total      0.000 ns
  fast  setup worst    1.680 ns  total      0.000 ns
  fast  hold worst    -0.026 ns  total     -0.043 ns

So the fast-corner hold is left 0.026 ns short on a few endpoints, which the
routed ECO stage takes up.
