Run 137: release runs of both revisions 2
=========================================

``signoff run signoff/hapuku_dsp_final_r2.toml --release`` and the same for
``hapuku_dsp_48k_r2``, side by side at commit 848440b, on the layouts of runs
133 and 134. Run 136's clean ``make -j2 signoff`` rebuilt both of those layouts
byte for byte (ECO and final databases), and it ran beside these two runs, in
the base's detailed routing. Each took 15 minutes.

    SIGNOFF PASS hapuku_dsp_final_r2: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_48k_r2: 33 passed; not applicable: levels

The record check held every figure of run 135 on both. As in the earlier
release runs, the release DRC ran the kit's main deck (590 rules, 0 markers),
and density was not checked. The release counts mutants by the design's own
bench alone:

==================== ==================== ==================== =================================
Configuration        all                  control              survivors
==================== ==================== ==================== =================================
final revision 2     29 of 30             18 of 20             31; 94 and 96
grade revision 2     29 of 30             18 of 20             31; 94 and 96
==================== ==================== ==================== =================================

The survivors are those of the released final revision and grade (runs 118 and
132): ``active_shift`` of the EQ set never reset (31), ``tables.stream_read``
stuck at 1 (94) and ``bridge.read_enable`` stuck at 1 in the result status
logic (96). The probe bench catches 94 in the whole runs.
