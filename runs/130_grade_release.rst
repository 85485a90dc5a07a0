Run 130: the release bars on the grade
======================================

``signoff run signoff/hapuku_dsp_48k.toml --release`` on run 127's layout at
commit 07fe874 took 7 minutes 52 seconds and ended:

    SIGNOFF PASS hapuku_dsp_48k: 33 passed; not applicable: levels

The record check found every figure of ``runs/signoff.csv`` again (21 of 21).
As in Release 1.0, the release DRC ran the kit's main deck (590 rules, no
marker) and not its extra rules, which the tool leaves out of a release of over
10,000 cells; they ran in run 127 (862 rules, no marker). The release counts
mutants by the design's own bench alone: 29 of 30 (number 31, active ``SHIFT``
not reset, survives) and 18 of 20 (numbers 94, the table stream read in muted
frames, and 96, the result status copied in every cycle, survive), as in the final
revision's release run. An earlier version of this record gave 19 of 20 and named
only numbers 31 and 94; the counts here are read again from the run's report. Density was not checked.
