Run 117: ``make -j2 signoff`` from an empty build folder
========================================================

Both revisions were rebuilt from a fresh clone with an empty ``build/`` folder (a
plain folder, not a link), on a new machine of the same kind, and each was judged
by the whole ``signoff run`` and the project's own checks. Both ended SIGNOFF PASS.

How it was run
--------------

The clone was made of commit d762b1e and ``make -j2 signoff`` started in it at
13:42:51; it ended at 15:28:22 with exit status 0 (1 hour 45 minutes). Before its
sign-off steps began (14:40), two later commits were pulled into the clone:
d939a94, which adds the probe build as an extra bench of the final revision's
sign-off configuration, and 2a91c32, which commits run 116's recorded figures of
the final revision to ``runs/signoff.csv``. Between d762b1e and 2a91c32 only
``signoff/hapuku_dsp_final.toml``, ``runs/signoff.csv``, the run 116 record and
``doc/verification.rst`` differ. The last one is among the inputs of the final
revision's patched copy, which had been made at 13:43 and was not made again; the
copy's documents are read by no stage and no check. The sign-off runs therefore
judged layouts built from the flow inputs of 2a91c32, with the configuration of
2a91c32. The first attempt, at commit a16e3d8, stopped at once: make had no rule
for the final revision's database, which the views need, since the earlier
sessions had always built it by ``make final`` first. Commit d762b1e adds that
rule (``flow/final.mk``).

The sign-off runs were started by make without ``--record``, so the ``record``
check held each revision to the figures in ``runs/signoff.csv``: the base to run
112's, the final revision to run 116's.

Stage times
-----------

Each back end ran 7 threads, the two side by side.

==================== ============ ============ ========================
stage done at        base         final        note
==================== ============ ============ ========================
synthesis            13:43:17     13:43:32
placement            13:48:02     13:48:54     final from the base grid
clock tree           13:49:48     13:51:29
global route         13:55:31     13:57:50
detailed route       14:19:46     14:23:17     0 violations in both
routed ECO           14:37:29     14:38:12
GDS                  14:38:36     14:39:32
views                14:40:03     14:40:59
sign-off ended       15:28        15:27        DRC 2,799 s and 2,578 s
==================== ============ ============ ========================

The stages ran about twice as fast as the estimate in the README at commit
a16e3d8 (85 minutes from floorplan to GDS), which came from the earlier machine's
stage times.

Repeatability
-------------

The base's placement, clock tree and routed ECO databases have the same MD5 sums
as the ones of run 112 that the earlier sessions rebuilt (c413e34..., 79a7ced...,
7f02958...). Every figure in ``runs/signoff.csv`` (18 of the base, 19 of the final
revision) equals this run's ``report.json`` to the file's six significant digits,
so both layouts were rebuilt exactly: the base's as run 112, the final's as run
116. Global route read -0.098 ns (base) and
-0.367 ns (final) of setup slack, as in runs 112 and 115.

Own checks
----------

All passed on both revisions, from the make log::

    base   check_floorplan: all passed (utilization 47.4% placed, SRAMs, pins, scan targets)
    base   xcheck: PASS
    base   PASS utilization 51.81% (bounds 50.0-52.0%)
    base   PASS chain 0 .. chain 7: 96 bits out (520/521 clk edges, 252 ring_clk edges)
    base   PASS clk slow: 3651 pins, insertion 1.957-2.328 ns (mean 2.072), spread 0.371 ns (bound 0.400)
    final  check_floorplan: all passed (utilization 49.9% placed)
    final  xcheck: PASS
    final  PASS utilization 54.96% (bounds 54.0-56.0%)
    final  PASS chain 0 .. chain 7: 96 bits out (592 clk edges, 252 ring_clk edges)
    final  PASS clk slow: 4152 pins, insertion 2.090-2.430 ns (mean 2.236), spread 0.340 ns (bound 0.400)
    both   PASS frozen: die, 72 pins and 8 SRAMs identical

The clock skew check reads the clock tree stage's database. There the final
revision's right requantizer coupling clock still has one buffer with 16 loads,
which the routed ECO splits (run 116); the check's own bound is a built tree (at
most 64 loads on a net), so it passes, and sign-off's ``electrical`` reads the
routed database, where the widest net has 8.

Sign-off
--------

Verdicts, from the make log::

    SIGNOFF PASS hapuku_dsp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hapuku_dsp_final: 33 passed; not applicable: levels

Figures from each run's ``report.json``:

================================== ============================== ==============================
figure                             base                           final
================================== ============================== ==============================
synthesized cells (sign-off count) 31,687                         33,123
setup, slow corner                 +0.169 ns (reset crossing)     +0.296 ns (mixer stem select
                                                                  to a sum register)
hold, fast corner                  +0.061 ns                      +0.008 ns (SRAM 4 write enable)
clock pin slew, typical            76.2 ps                        82.2 ps
port registers from mean arrival   0.258 ns                       0.408 ns (shift), 0.396 ns
                                                                  (func)
routed cell area                   613,714 um2                    651,016 um2
utilization of the free core       51.8% (own check)              54.96% (goal and own check)
wire length                        1,927,144 um                   2,074,287 um
static IR drop, worst rail         0.081% (0.975 mV)              0.103% (1.23 mV)
power, bench workload, typical     32.76 mW                       35.48 mW
mutants, all and control           29/30, 19/20                   29/30, 19/20
coverage, lines and branches       99.4%, 98.9%                   99.5%, 99.0%
latency, spread                    22 cycles, 0                   22 cycles, 0
DRC (862 rules), LVS, routing      0, clean, 0                    0, clean, 0
================================== ============================== ==============================

Worst paths of the final revision, from ``slack``::

    setup/func/slow_1p08V_125C  0.29601 ns, mixer.stem_select[0]$_DFF_PN0_/Q to mixer.lane[1].sum_register[12]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C   0.008387 ns, tables.tables[4].ram.wen$_DFF_PN0_/Q to tables.tables[4].ram.sram/A_WEN
    removal/func/fast_1p32V_m40C 0.21152 ns, rst_n to core_fifo_reset.stages[0]$_DFF_PN0_/RESET_B

Each figure above matches the README's table at commit a16e3d8 where that table
had one, except the final revision's control mutants, which rose from 18 to 19
of 20 with the probe bench (d939a94).
