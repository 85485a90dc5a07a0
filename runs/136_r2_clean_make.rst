Run 136: make -j2 signoff of all five, cut off
==============================================

``make -j2 -k signoff`` in a fresh clone of commit f36e76f with an empty build
folder, started at 04:59:18 on 2026-12-22. About 36 minutes in, the clone was
moved forward to 091de3d, which adds only rows of ``runs/signoff.csv``; the
flow's inputs and configurations are the same at both commits. The ``--record``
runs of run 135 and the ``--release`` runs of run 137 ran beside it, so the
machine was oversubscribed for much of it and its run time would not have been a
fair figure in any case.

At 07:52 its log held four verdicts::

    SIGNOFF PASS hapuku_dsp_48k: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_final: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_48k_r2: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_final_r2: 33 passed; not applicable: levels

and the base's sign-off was still running. The base's, the final revision's and
the grade's databases were byte-identical to run 131's, but for the grade's
placement database, which holds the build folder's path; the revisions' 2 ECO and
final databases were byte-identical to those of runs 133 and 134.

The machine was then shut down before the base's sign-off ended. The make, its
log and its build folder were lost with it, so this run gives no verdict for the
base and no run time, and nothing above can be read again. Run 138 repeats the
whole make on a fresh machine.
