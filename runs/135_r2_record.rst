Run 135: both revisions 2 recorded
===================================

``signoff run signoff/hapuku_dsp_final_r2.toml --record`` and the same for
``hapuku_dsp_48k_r2``, on the layouts of runs 133 and 134 at commit f36e76f (the
patched bench with the ``ramp_status`` run in place), side by side, with the
first 36 minutes of run 136's ``make -j2 signoff`` beside them. Each took 36
minutes, 35 of them in the DRC deck.

    SIGNOFF PASS hapuku_dsp_final_r2: 32 passed; not applicable: levels, record
    SIGNOFF PASS hapuku_dsp_48k_r2: 32 passed; not applicable: levels, record

Both wrote their rows of ``runs/signoff.csv`` (commit 091de3d).

==================================== ======================= =======================
Figure                               final revision 2        grade revision 2
==================================== ======================= =======================
bench                                12 of 12 runs, the      12 of 12 runs at
                                     probe bench too         6.7816 ns, the probe
                                                             bench too
latency, cycles per frame            22 (bound 23), 12       22 (bound 23), 12
coverage, lines and branches         99.5%, 99.0%            99.5%, 99.0%
mutants, all and control             29 of 30, 19 of 20      29 of 30, 19 of 20
equivalence with the patched RTL     pass (106 of 14,621     pass (the same note)
                                     points on random
                                     cycles)
setup, slow corner                   +0.291 ns               +0.0615 ns
hold, fast corner                    +0.058 ns               +0.053 ns
port skew, clock pin slew (typical)  0.407 ns, 82.2 ps       0.282 ns, 78.9 ps
free-core utilization                54.99%                  55.68%
cells added, removed, resized, moved 18, 0, 0, 0             12, 0, 0, 0
nets rerouted (frozen check)         56                      53
power in the workload                35.5 mW                 36.4 mW
IR drop, worst rail                  0.103%                  0.120%
DRC (862 rules), LVS                 0, clean                0, clean
synthesized cells (size check)       33,307                  34,058
==================================== ======================= =======================

The project's checks passed on both databases before this run (runs 133 and
134). The fast-corner hold of the final revision 2 is +0.058 ns in both modes,
at a command register path into a coefficient shadow register. SRAM 4's write
enable, at +0.008 ns in the released final revision, has a delay cell and reads
+0.085 ns.
