Run 113: first full flow of the final revision
===============================================

``make final`` applied ``eco/crossfade.patch`` to a copy, synthesized it, took
the outline, rows, tracks, pins, SRAMs, tap cells and supply wiring from the
base's grid database (run 112's, identical to run 110's) and ran the base's own
stage scripts from scan on, at 7 threads, with the fitted layer RC of run 111.
The run went on in the background while run 112 was signed off.

=============================== ================= =================
Figure                          base (run 112)    final (run 113)
=============================== ================= =================
synthesized cells               31,695            33,139
standard-cell area, synthesis   445,291 um2       479,908 um2 (+7.8%)
placed utilization              47.4%             51.8%
clock gates                     49                81
latest register clock, slow     2.30 ns           2.98 ns
latest SRAM clock, slow         2.41 ns           3.13 ns
leaves delayed by one buffer    21                1,177 (two rounds)
utilization after the tree      50.4%             57.7%
tree stage setup, slow          +0.062 ns         -0.640 ns
gcells over capacity            3                 143
global route setup, slow        -0.098 ns         -1.994 ns
global route hold, fast         -0.212 ns         -0.145 ns
=============================== ================= =================

Detailed routing went through seven passes with 16,643, 4,715, 4,059, 1,752,
1,660, 1,619 and 1,521 violations, 818 of the last being shorts on Metal4
and 485 on Metal5, where the SRAMs' pins and obstructions and the Metal5
straps over the SRAMs are. The wire had grown to 2,300,975 um (1,927,144 um
in the base). The run was stopped there, at the end of the session, so it has
no final database, views or sign-off.

Three causes stand out.

The clock tree is about 0.6 ns deeper. The final revision has 32 more clock
gates (a target and a step register for each of the 16 gains), and the
builder puts the gates and the SRAMs on the top-level tree (89 sinks against
57). The early-leaf step, which in the base delays 21 leaves of the free branch
to keep the spread within 0.4 ns, takes the latest pin as its reference, here
SRAM 2's clock at 3.13 ns, and delayed 1,177 leaves. That added about
27,800 um2 of buffers and moved most registers later.

The area is over the limit. At 57.7% of the free core after the tree, the
final revision is already over the 56% allowed before routing adds its
buffers; without the early-leaf buffers it would have been at about 55.3%.

The worst setup path is the reset crossing from ``rst_n`` to
``ring_fifo_reset.stages[0]``. Its bound is ``2.6 + reset_chip_budget``
(constraints, crossings) with ``-ignore_clock_latency``, but the port's input
delay refers to the register nearest the mean clock arrival, so the arrival
of that register's clock (2.2 ns in the base) is counted against the bound as
well. The effective on-chip budget is therefore about 0.8 ns in the base,
where the path meets it by 0.17 ns, and less in the final revision, whose tree
is deeper. The constraint's comment asks for 3 ns on chip.

The sign-off tool's ``rtl`` check, run on a placed database of the final
revision from an earlier trial with the platform's layer values, found 719 of
4,480 registers' next states and 80 SRAM inputs unequal, with 32 registers of
the RTL left without a partner (8 in the base): the ramp units' stem captures,
which synthesis merges into the mixer's stem selects, and four bits of the ring
slave's refusal reason. Listing the stem captures under ``[[retimed]]`` did not
change the result. The gate-level simulation passed on the same netlist, so a
pairing problem is the likely cause, but it is not proven.

A trial of the tree stage alone on this run's placement, outside the flow,
left the SRAM clock pins out of the early-leaf step's reference. It delayed
537 leaves instead of 1,177 (latest register at 2.99 ns), and the tree
stage ended at 1,063,540 um2 of design area (56.4% of the free core) and
-0.555 ns setup, the same reset crossing being worst. So the reference alone
does not bring the area under 56%.

Next steps, not taken in this run: reference the early-leaf step to the
registers rather than the SRAM clocks, or build the gated branches earlier;
correct the reset crossing's bound to the 3 ns on chip that its comment
states, for both revisions; and recover area before the tree; and find the pairing of the ``rtl`` check. The final
revision is not signed off.
