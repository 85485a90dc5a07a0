Run 106: clock trees and repair with a setup guard on the hold repair
=====================================================================

Run 105's worst setup path (-0.60 ns, SRAM 2's ``A_ADDR[0]``) carried six delay
cells, four of them on the part of the address path that the table command
and the history share with the mixer's select, right in front of the pin. At
the same time that pin kept +2.17 ns of hold slack at the slow corner and
+0.72 ns at the fast one. The hold repair had spent the setup slack that the
estimates before routing showed, and the routes then took it back.

This run builds the trees on run 009's placement with two changes:

* The hold repair keeps 0.3 ns of setup slack (``-setup_margin`` of the hold
  repair), so that delay goes on the short branches instead of the shared
  ones, and setup is repaired with a margin of 0.2 ns.
* Leaf clusters span at most 60 um instead of 100 um, because sign-off read
  228 ps of slew at the typical corner on 24 history clock pins of run 105.

The SRAM hold stage put 183 delay cells on 299 of the 344 SRAM inputs; the
repair then found 141 endpoints with hold misses and added 151 hold buffers,
and 11 more after legalization. Timing at the end of the stage (placement
parasitics, propagated clocks)::

  slow  setup worst    0.197 ns  total      0.000 ns
  slow  hold worst     0.128 ns  total      0.000 ns
  fast  setup worst    1.614 ns  total      0.000 ns
  fast  hold worst     0.050 ns  total      0.000 ns

  clk       mean arrival slow 1.906 ns, fast 0.921 ns, port registers at most 0.143 ns from it
  ring_clk  mean arrival slow 0.737 ns, fast 0.354 ns, port registers at most 0.024 ns from it

The cells come to 596,061 um2 (50.3% of the core left by the SRAMs), with
1,154 tree buffers.
