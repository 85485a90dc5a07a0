Run 148: the core's count before the lock, seen at the ports
=============================================================

The core serves the ring before the lock on a 12-cycle count of its own
(``core_regs``, ``free_phase``), which applies entries at the 7th, 19th, 31st
and every twelfth ``clk`` edge after the core reset release (interface document,
Stems and framing). A reset value of all ones for that count makes it one edge
late. This run adds the lock_frame step that shows such a count at the ports and
applies count mutants by hand to copies of the base RTL. The RTL is unchanged
(that of commit 08a6e93).

The step
--------

``lock_frame`` locks a fourth time, after both resets, with a table write
planned 5 to 10 cycles before an apply edge of the count, as in its second lock,
but with the first strobe one edge after that apply edge. The count must apply
the write there, before the lock and while ``MUTED`` reads 1: the status word
must say accepted, ``STATUS`` must read ``LOCKED`` alone, and table word 0x055
must read back as the written word (the bench then writes the loaded word back).
The 256 frames from the lock must equal the lock_frame stream. A late count
meets the lock edge, where nothing is applied, and its write is refused with
reason 3 in the lock frame. The case generator's watchdog for the run counts
three such locks (``tests/cases/lock_frame/params.hex`` written again by
``python3 -m model.make_cases``; no other case file changed).

Mutants applied by hand
-----------------------

Each is one edit of line 86 of ``rtl/core_regs.sv`` (``free_phase <= '0;``) in a
copy of the repository, checked with ``signoff run signoff/hapuku_dsp.toml
--only design,bench``, with the bench of this run.

=========================  ======================  ========================================================
reset value                count                   bench check
=========================  ======================  ========================================================
``'0`` (the RTL)           on time                 PASS, 14 of 14
``'1``                     one edge late           FAIL, lock_frame: ``table write waiting at an apply edge
                                                   1 clk edges before the lock edge: op 01 address 055 got
                                                   outcome 10 reason 3, expected 01 reason 0``
``4'd10``                  two edges late          FAIL, lock_frame, the same message
``4'd1``                   one edge early          FAIL, lock_frame: ``table write waiting at the lock edge:
                                                   op 01 address 055 got outcome 01 reason 0, expected 10
                                                   reason 3``
=========================  ======================  ========================================================

The ``'1`` copy with the bench, case generator and lock_frame case of commit
9e3027b instead passes the same check, 14 of 14: the second and third locks,
whose strobe falls on the apply edge, refuse the entry whether the count is on
time or late.

Function checks at this commit
------------------------------

``make -j2 ci`` from an empty build area (7 min 59 s): the base's lock, design,
bench (14 of 14), coverage and mutants checks pass, and the bench checks of the
final revision, the grade, both revisions 2 and revision 3 pass, each with the
fourth lock (in revisions 2 and 3 lock_frame follows ``registers``). The
lock_frame step logs, for example, ``table write: entry taken 8.50 cycles before
edge 439 of the count, one of its apply edges, with the lock strobe 1 edges after
it`` on the base and 5.89 cycles before edge 475 on the grade's period.

``.ci/run`` at commit 8b4a8c1, in a clean clone with an empty HOME: exit 0,
7 min 43 s.

Sign-off with the new bench
---------------------------

On a new machine, from an empty build area and at commit 1e9904e (flow as at
e9b78ff, bench of a2723dc), ``make -j2 signoff-base signoff-final`` and then
``make signoff-final-r2`` built the three layouts and ran the project's own checks
and ``signoff run`` (without ``--record``) on each:

======================  ==============================  =================================
design                  verdict                         figures
======================  ==============================  =================================
base                    SIGNOFF PASS, 31 passed         setup +0.45444 ns, hold +0.069393
                                                        ns, 32,070 cells, 32.953 mW
final revision          SIGNOFF PASS, 33 passed         setup +0.28155 ns, hold +0.071441
                                                        ns, 33,067 cells, 33.713 mW,
                                                        54.869%
final revision 2        SIGNOFF PASS, 33 passed         setup +0.27669 ns, hold +0.071439
                                                        ns, 33,194 cells, 33.735 mW,
                                                        54.891%
======================  ==============================  =================================

Each gatesim check passed 20 of 20 items, which run every bench run, the fourth
lock included, on the synthesized and the routed netlist. The figures are those of
run 146, and sign-off's record check passes on each. The base's final database has
md5 40025cec and the final revision's cdfb10f0, as in run 146. The check lines are
in ``runs/148_excerpts.txt``. The make command for the base and the final
revision, side by side with 7 threads each, took 2 h 42 min.

Not run in this run
-------------------

The grade's layout was started again with ``make signoff-48k`` beside the final
revision 2, and its detailed routing was still running at the end of the session
(its second detailed route, after antenna repair, at 242 violations in its 13th
iteration). The grade and the grade revision 2 were therefore not signed off
again: their verdicts are those of run 147, with the bench of 9e3027b, and
sign-off's gate-level simulation of the fourth lock on their netlists has not
run. With it, ``signoff run --only lock,design,bench,coverage,mutants`` passes on
both configurations (grade: bench 16 of 16, mutants 100% of all and 90% of
control by its own bench; grade revision 2: bench 16 of 16, 100% and 95%).
