Run 132: the release bars on the grade at the Release 1.1 commit
================================================================

``signoff run signoff/hapuku_dsp_48k.toml -D build=build --release`` in the clone
of run 131 (commit ad300e8), on the grade's layout that run 131 rebuilt, took 7
minutes 43 seconds and ended::

    SIGNOFF PASS hapuku_dsp_48k: 33 passed; not applicable: levels

The record check found every recorded figure again (21 of 21). As in runs 118
and 130, the release DRC ran the kit's main deck and not its extra rules, which
the tool leaves out of a release of over 10,000 cells (they ran in runs 127 and
131: 862 rules, no marker); density was not checked. The equivalence check notes
that 106 of 14,615 compare points (requantizer states) rest on 20,000 random
cycles rather than a full proof.

The release counts mutants by the design's own bench alone: 29 of 30 (survivor 31,
active ``SHIFT`` not reset) and 18 of 20 (survivors 94, the table stream read in
muted frames, and 96, the result status copied in every cycle), against the
limits of 85% and 70%. These are the counts of Release 1.0's final revision
(run 118). The probe bench catches number 94 in the whole runs.
