Run 140: make -j2 signoff of the released five on a new machine
================================================================

``make -j2 -k signoff`` in the working checkout at commit 5d99516, with an
empty build folder on a newly laid machine, started at 19:06 on 2026-12-22.
Other work went on beside it (the spares and revision 3 stages and their
helpers' tries, at up to seven threads), so its wall clock is not a measure
of the make alone. The make's inputs are those of Release 1.2 (commit
6ca98f7); documents changed in the checkout while it ran.

Every database rebuilt byte for byte (md5, first eight digits):

============ ========== ========== ============== ============================
design       place      cts        final          same as
============ ========== ========== ============== ============================
base         c413e34d   79a7ced6   7f029589       runs 117, 131 and 138
final        5695b87d   b5c9a6f0   17a0f8d2       runs 117, 131 and 138
grade        7bb1ed4c   8ebc6d1b   fd736c6f       runs 131 and 138
final rev. 2 (none)     (none)     30ca390e       run 138
grade rev. 2 (none)     (none)     f268d800       run 138
============ ========== ========== ============== ============================

Verdicts seen in the make's log::

    SIGNOFF PASS hapuku_dsp_final: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_48k: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_final_r2: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_48k_r2: 33 passed; not applicable: levels

The lock check applied here (33 passed, against 32 in run 138's clone). Power
in the workload equals run 138's (35.48, 36.40, 35.51 and 36.43 mW). The
base's sign-off was still running when this record was written.
