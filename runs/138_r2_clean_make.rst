Run 138: make -j2 signoff of all five at the Release 1.2 commit
===============================================================

``make -j2 -k signoff`` in a fresh clone of commit 6ca98f7 with an empty build
folder, on a newly laid machine, from 11:40:57 to 14:02:50 on 2026-12-22:
2 hours 21 minutes 53 seconds of wall clock (``/usr/bin/time``: 8,512.8 s), exit
status 0, with nothing else running on the machine. Every job keeps its 7
threads, and ``-j2`` holds the make to two jobs at a time. Commit 6ca98f7 has the
flow inputs and configurations of commit 091de3d; the commits between change
only documents and run records. Verdicts::

    SIGNOFF PASS hapuku_dsp_48k: 32 passed; not applicable: lock, levels
    SIGNOFF PASS hapuku_dsp_final: 32 passed; not applicable: lock, levels
    SIGNOFF PASS hapuku_dsp_48k_r2: 32 passed; not applicable: lock, levels
    SIGNOFF PASS hapuku_dsp_final_r2: 32 passed; not applicable: lock, levels
    SIGNOFF PASS hapuku_dsp: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable in the clone: sign-off says "there is no
../shared/lock, so nothing was compared", since the clone does not lie beside
the lock's source. ``signoff lock`` in the working checkout at 6ca98f7 ended LOCK
PASS (0 of 32 locked files missing or changed) on the same day. The release runs
of run 139 ran in the working checkout, where the lock check applies.

Databases (md5 of each stage's ``hapuku_dsp.odb``, first eight digits):

============ ========== ========== ============== =============================
design       place      cts        eco and final  same as
============ ========== ========== ============== =============================
base         c413e34d   79a7ced6   7f029589       run 131 (and run 117)
final        5695b87d   b5c9a6f0   17a0f8d2       run 131 (and run 117)
grade        7bb1ed4c   8ebc6d1b   fd736c6f       run 131
final rev. 2 (none)     (none)     30ca390e       first record of its md5
grade rev. 2 (none)     (none)     f268d800       first record of its md5
============ ========== ========== ============== =============================

So the three released layouts rebuilt byte for byte. The revisions 2 have no
placement or clock tree stage of their own: their ECO stage starts from the
released final databases above. Their md5 had not been written down before, and
run 136, which found them byte-identical to runs 133 and 134, was lost with its
machine; here they are recorded for later rebuilds. Sign-off's frozen check on
this make's revisions 2 found the figures of runs 133 and 134 again:

================== ========== ========= ======= ======= ======== ==============
revision 2         added      removed   moved   resized rerouted goals
================== ========== ========= ======= ======= ======== ==============
final              18         0         0       0       56       14 of 14 pass
grade              12         0         0       0       53       13 of 13 pass
================== ========== ========= ======= ======= ======== ==============

Sign-off's figures, the same as the rows of ``runs/signoff.csv``:

============================= ========== ========== ========== ========== ==========
figure                        base       final      grade      final r2   grade r2
============================= ========== ========== ========== ========== ==========
setup slack, ns               +0.169     +0.296     +0.0615    +0.291     +0.0615
hold slack, ns                +0.061     +0.008     +0.053     +0.058     +0.053
synth_cells (without SRAMs)   31,687     33,123     34,410     33,307     34,058
free-core utilization, %      (no goal)  54.96      55.66      54.99      55.68
power, mW                     32.76      35.48      36.40      35.51      36.43
============================= ========== ========== ========== ========== ==========

The revisions 2 name the patched RTL's netlist as ``files.synth``, so their
``synth_cells`` count that netlist, not the layout's cells. Every project check
passed in each sign-off target: floorplan and scan targets, four-state reset
check, scan shift through all eight chains, utilization, clock skew, and the
frozen check of the final revision, the grade and both revisions 2 against the
base.
