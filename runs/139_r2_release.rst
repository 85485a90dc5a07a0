Run 139: release runs of both revisions 2 at the Release 1.2 commit
===================================================================

``signoff run signoff/hapuku_dsp_final_r2.toml --release`` and the same for
``hapuku_dsp_48k_r2``, side by side in the working checkout at commit 6ca98f7,
on the layouts that run 138's clean ``make -j2 signoff`` built at that commit
(its build folder), from 14:29:44 to 14:37:10 on 2026-12-22, about 7.5 minutes
each, with nothing else running::

    SIGNOFF PASS hapuku_dsp_final_r2: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_48k_r2: 33 passed; not applicable: levels

The lock check applied and passed in both. The record check held every figure of
``runs/signoff.csv`` (21 of 21 on each). As in the earlier release runs, the
release DRC ran the kit's main deck, with the SRAM left a black box, and did not
check density (the tool's notes: the kit's extra rules are not run for a release
of over 10,000 cells). LVS was clean. The release counts mutants by the design's
own bench alone; 11 were set aside by the tool's rule (a RAM's idle pins, unused
reads, order of words, or scan mode) and redrawn:

==================== ==================== ==================== =================================
Configuration        all                  control              survivors
==================== ==================== ==================== =================================
final revision 2     29 of 30             18 of 20             31; 94 and 96
grade revision 2     29 of 30             18 of 20             31; 94 and 96
==================== ==================== ==================== =================================

These are the survivors of run 137 and of the released final revision and grade
(runs 118 and 132): ``active_shift`` of the EQ set never reset (31),
``tables.stream_read`` stuck at 1 (94) and ``bridge.read_enable`` stuck at 1 in
the result status logic (96). They stay open items; the design is not changed to
remove them.
