Run 112: the ECO buffers slow clock pins and rebuilds a marked net
===================================================================

This run repeats only the ECO and later stages on run 111's detailed routes,
with two more steps in ``flow/eco.tcl``:

* A repair buffer that drives a net with a router marker is taken out before
  the repair, so that the repair buffers the net again from where its pins
  are. This took out ``wire9698``, the buffer under SRAM 2 whose net ran into
  the SRAM's pin edge in run 111.
* Every register whose clock pin passes 0.18 ns at the slow corner on the
  extracted routes (about 125 ps at the typical corner) gets a leaf buffer
  beside it, after the repair. This caught the four registers of the detoured
  leaf net, ``gain[253]``, ``gain[254]``, ``gain[256]`` and ``gain[262]``, at
  0.204 to 0.246 ns. Picking them after the repair, on the global-route
  estimate, did not work, because the estimate refused to run with new
  unrouted clock nets (EST-0005), so they are picked on the extracted routes
  first.

A step that closed each marker's box on its layer while its net was routed
again is also in the script. It had nothing to close here, since the marked
net was rebuilt, and it remains untried. A trial that closed Metal5 over each
SRAM's pin edge for one gcell row before global routing was dropped: it gave 6
gcells over capacity instead of 3, all at the same pin edges, and was not
carried further.

The ECO routed 233 nets again, five of them clock nets (the detoured leaf net
and the four new leaf nets). The router ended clean, and one antenna round
(4 nets) left none. Final database by the scaled SPEF::

  slow  setup worst    0.132 ns  total      0.000 ns
  slow  hold worst     0.129 ns  total      0.000 ns
  fast  setup worst    1.828 ns  total      0.000 ns
  fast  hold worst     0.034 ns  total      0.000 ns

Utilization is 51.8% (613,714 um2 of cells).

Sign-off (``--only timing,routing,antenna,placement``, commit a229157's
build) passed every item of these checks:

=============================== ============ ============ ============
Figure                          run 110      run 111      run 112
=============================== ============ ============ ============
setup slack (worst item)        +0.055 ns    +0.142 ns    +0.169 ns
register-to-register setup      +0.055 ns    +0.454 ns    +0.393 ns
hold slack                      +0.055 ns    +0.072 ns    +0.061 ns
pins over 0.75 ns, slow         42           0            0
worst transition, slow          0.968 ns     0.642 ns     0.702 ns
worst register clock pin, typ.  168.6 ps     169.9 ps     76.2 ps
router shorts                   0            1            0
=============================== ============ ============ ============

The worst setup item is now the reset crossing ``rst_n`` to
``ring_fifo_reset.stages[0]`` (recovery), and the worst register path is still
the mixer's stem select into a lane's sum register, with 0.34 ns more slack
than in run 110. The 42 slow pins
of run 110 are gone in every group: the hold delay cells' nets, the small
gates' nets and the FIR read register's net all stay under the limit, and the
worst pin in the design is ``_39080_/A2`` at 0.702 ns. Hold at +0.061 ns is
6 ps better than run 110 and 11 ps worse than run 111, so the closure gave no
hold margin away against the last signed run.

The whole sign-off run on this database follows in the README's targets table
and ``runs/signoff.csv``.
