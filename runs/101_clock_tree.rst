Run 101: clock trees, SRAM input hold and repair at both corners
================================================================

The clock tree stage was developed on the placements of runs 001 and 002 and
then run on the placement of run 004. The trees use the kit's plain buffers,
since it has no clock buffers, with at most eight sinks a cluster because the
Liberty fanout limit of 8 applies to clock nets too. The tree builder puts the
eight SRAMs and the 49 clock gates on a tree of their own and the free
registers on a second one, and then adds delay buffers to the first to match.
The clock gates' own trees hang below it.

Tree settings
-------------

We compared settings on the placement of run 001 by the range that
``report_clock_latency`` gives for ``clk`` (the earliest register at the fast
corner to the latest at the slow one) and by the slack before any repair.

===================================================== ============= ======== ======== ========
Settings                                              clk latency   setup    hold     hold
                                                                    slow     slow     fast
===================================================== ============= ======== ======== ========
4x, 8x, 16x buffers, clusters within 60 um, 100 um    0.93-2.78 ns  -1.365   -0.673   -0.394
8x and 16x, clusters within 100 um, 200 um, levels    0.80-2.38 ns  -1.390   -0.485   -0.355
balanced
4x and 8x, 60 um, 150 um, no insertion delay          0.72-3.12 ns  -1.251   -0.919   -0.615
===================================================== ============= ======== ======== ========

The second row was kept. With the 16x buffer in the list, the builder took it
for nearly every buffer (1,031 clock buffers, 46,440 um2 on the placement of
run 002), and with the 16x buffer as the root it still used it for all 440
buffers of the upper levels. The tree now uses the 8x buffer throughout. On
the placement of run 004 the setup slack before repair was the same as with
the 16x root (-0.337 against -0.335 ns) and the hold slack 0.13 ns lower, yet
the repair needed fewer hold buffers (255 against 290). The tree came to
1,124 buffers and 26,500 um2.

Early leaves
------------

The project's clock check on the placement of run 002 found the register
insertion delays of ``clk`` spread over 0.449 ns at the slow corner, against
its bound of 0.4 ns::

  FAIL clk slow: 3588 pins, insertion 1.790-2.239 ns (mean 2.026), spread 0.449 ns (bound 0.400)

The latest registers sit below clock gates (the read registers below
``tables.capture_gate`` and the gain words), and the earliest are leaf
clusters of the free tree. The stage now measures every leaf net of ``clk``
after the tree and gives each one whose first register is more than 0.35 ns
ahead of the latest register an extra 8x buffer, in at most two rounds. On
run 002's placement five leaf nets took one, and the spread fell to 0.348 ns.
The all-8x tree of run 004 needed 78.

SRAM input hold
---------------

The SRAM inputs need 0.85 to 1.0 ns of hold at the slow corner. The first
version put a ``dlygate4sd3_1`` at every address, data and control pin with
less than 0.1 ns of hold slack and at least 1.0 ns of setup slack, and then
ran hold repair with setup violations allowed. That ended at -0.83 ns of
setup on ``A_ADDR`` and ``A_WEN``, because the table command's address and
write enable reach the same pins over a long path from ``bridge.cmd_addr``.
The delay cell now goes in only where the pin has 1.5 ns of setup slack, hold
repair may not break setup, and one more round of both repairs follows the
legalization. On the placement of run 002 that gave +0.022 ns of setup and
+0.050 ns of hold at the fast corner.

The route of the first tree on run 004's placement (run 102) then found strip
A's lower channel over capacity. The write data goes to all eight SRAMs, and
the first version gave each of its pins a delay cell in the channels. A net
that feeds several short pins now gets one delay cell at its driver, which
brought the count from 329 to 193.

Result on the placement of run 004
----------------------------------

Before repair the slow corner had -0.337 ns of setup and -0.746 ns of hold,
and the fast corner -0.379 ns of hold. The stage put 193 delay cells in front
of 328 of the 344 SRAM input pins, then 245 hold buffers and 5 setup buffers.
It took 120 s on 8 threads.

=================================== ================= =================
Result                              slow              fast
=================================== ================= =================
setup WNS / TNS                     +0.048 / 0.000 ns +1.563 / 0.000 ns
hold WNS / TNS                      +0.130 / 0.000 ns +0.051 / 0.000 ns
clk insertion                       2.075-2.425 ns    0.954-1.257 ns
clk spread (project check)          0.350 ns          0.303 ns
ring_clk insertion                  0.778-0.802 ns    0.380-0.395 ns
clk mean arrival                    2.065 ns          0.982 ns
registers on port paths             within 0.074 ns of the mean
=================================== ================= =================

The standard cells come to 594,234 um2, 51.6% of the core left by the SRAMs.
The trees, delay cells and buffers add 34,684 um2 (3.0 points) to the
placement of run 004. ``101_timing.txt`` has the worst paths after repair.
