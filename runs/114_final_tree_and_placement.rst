Run 114: the final revision's tree, tie cells and placement
===========================================================

Run 113 left four misses in the final revision: the ``rtl`` check, a tree
about 0.6 ns deeper than the base's with 1,177 early-leaf buffers, 57.7% of
the free core after the tree, and congestion. This run took them one at a
time, with trials of single stages on run 113's databases, and then ran the
final revision from synthesis to global routing. Every flow change is a
setting that ``flow/final.mk`` passes to the stage scripts, and the base's
place and cts stages, rebuilt with the changed scripts, gave databases
byte-identical to run 112's.

RTL select
----------

The ramp units captured their own stem select at the mixer's product edge,
which is the mixer's stem select, and synthesis merged the two with the
table bank's five equal registers. The ``rtl`` check on run 113's netlist then
found 719 registers' next states unequal (the mixer's ``gain_ahead`` among
them) and 80 SRAM inputs. The patch now takes the mixer's ``stem_select`` as
the ramps' schedule and drops the copy. On the synthesized netlist of the new
patch the check passes, with 106 points resting on its random runs::

    FAIL  rtl          7 of 8 items passed, 216 s
            fail pending/*: nothing fails under the pending row hapuku_dsp_final:rtl: remove the row

The row was removed. The bench passed 15 of 15 items on the new patch
(latency 22 cycles).

Clock tree
----------

In run 113's tree the free registers arrived at 2.44 to 2.72 ns and the gated
ones at 2.03 to 2.99 ns, against 2.00 to 2.30 ns in the base. The deepest
branch with no delay buffer above it is the table read registers behind their
clock gate (2.38 ns). The builder puts up to four clock gates on one leaf of
its top tree, and a leaf that mixes a deep gated branch with shallow ones gets
its delay chain for the shallow ones, so the deep ones end late. Trials of the
tree build alone on run 113's placement:

=========================================== ========== =========== ============
Builder option                              latest     early       delay
                                            sink (ns)  leaves      buffers
=========================================== ========== =========== ============
stock (run 113)                             3.108      693         86
``-delay_buffer_derate`` 0.5 or 0           3.108      693         86
``-no_insertion_delay``                     2.968      591         0
``-macro_clustering_max_diameter 20``       2.743      732         73
``-macro_clustering_size 2``                2.723      110         92
same, and chains trimmed                    2.660      69          70
``-macro_clustering_size 1``                (ORD-2008) (stopped)   (stopped)
base placement, stock                       2.393      18          61
=========================================== ========== =========== ============

The final revision builds with at most two gates on a leaf, and
``flow/tree_tuning.tcl`` then trims each delay chain while every sink below it
is later than the deepest branch and none would fall more than 0.3 ns below
it. Two other ideas were tried and dropped: moving late gated branches up
their chains loaded the upper nets and made the latest sink later (2.93 ns,
765 early leaves), and 4x leaf buffers left a clock pin at 0.205 ns of slew at
the slow corner.

Tie cells
---------

Every constant pin had its own tie cell: 880 SRAM pins (bit masks, BIST inputs,
delay selects) and 650 register resets, 1,534 cells or 11,100 um2. The final
revision groups the loads of each tie type in squares of 40 um, up to eight a
cell (``flow/tie_sharing.tcl``): 616 to 96 low ties and 918 to 263 high ties.

Placement density
-----------------

The first flow of this run (114a), at the base's density of 0.62, reached
global routing at setup -4.24 ns before repair. The worst paths ran from the FIR
output through the mixer's multiple selection, whose cells stood on both
sides of SRAM 7. The kit's SRAM blocks Metal1 to Metal4, so a net from below
the SRAM to the channel above it must go round one end, and the router gave a
140 um connection 225 fF::

    1    0.225    4.352    3.615    9.695 ^ _54334_/Y (sg13g2_a221oi_1)

Repair brought it to -0.494 ns, and the global-routed database stood at
56.46% of the free core. Placement alone at three densities, each judged by
global routing with ideal clocks before any repair:

========== ============== ============= ============= ==============
density    placed         setup (ns)    TNS (ns)      gcells over
========== ============== ============= ============= ==============
0.62       51.1%          -3.29         -362          30
0.70       50.9%          -2.43         -247          285
0.76       49.7%          -1.91         -81           3
base 0.62  47.4%          -1.23         -137          (not kept)
========== ============== ============= ============= ==============

At 0.76 the mixer stays in one piece and the repair buffers of placement fall,
so the final revision places at that density (114b). The tree stage also puts a 16x
buffer at the ``clk`` pin, whose unbuffered net to the first tree buffers was
360 fF at global routing (0.58 ns of slew, 0.38 ns in the port's driver).

Figures
-------

=============================== ================= ================= =================
Figure                          run 113           114a, 0.62        114b, 0.76
=============================== ================= ================= =================
placed utilization              51.8%             51.1%             49.7%
early-leaf buffers              1,177             12                19
latest register at the tree     3.13 ns           2.56 ns           2.58 ns
utilization after the tree      57.7%             54.6%             53.1%
tree stage setup, slow          -0.640 ns         -0.145 ns         -0.150 ns
gcells over, global route       143               30                104
global route setup, slow        -1.994 ns         -0.494 ns         -0.239 ns
utilization at global route     (not measured)    56.46%            54.48%
=============================== ================= ================= =================

The worst path after the tree and at global routing is again the reset
crossing into ``ring_fifo_reset`` (-0.15 and -0.239 ns), whose bound counts
the reference register's clock arrival (run 113). The mean arrival of the clk
registers at the tree stage was 2.269 ns, against 2.045 ns in the base, where
the same path met by 0.06 ns at that stage and by 0.169 ns at sign-off. The
104 gcells over capacity lie in strip A's lower channel and east of it (x 150
to 400 um, y 400 to 550 um), where the gain, target and step registers
gather. Detailed routing of 114b stalled::

    15003, 3050, 2880, 345, 276, 273, 264, 258, 258, 255, 251 violations

and was stopped in its eleventh pass. Run 115 keeps the channel's middle free
of logic.
