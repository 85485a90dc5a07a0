Run 118: release runs of both revisions
=======================================

``signoff run --release`` was run on both revisions' layouts from run 117 (the
build folder of the ``make -j2 signoff`` from an empty folder), side by side,
from a checkout at commit 2a91c32 whose only other file was the uncommitted run
117 record. Started at 15:34; both ended by 15:54.

Commands::

    signoff run signoff/hapuku_dsp.toml --out build/signoff/hapuku_dsp_release --release
    signoff run signoff/hapuku_dsp_final.toml -D build=build --out build/signoff/hapuku_dsp_final_release --release

A first attempt of the final revision's run with ``--release --record`` stopped at
once with "SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own", so the release runs compare with ``runs/signoff.csv``
as committed: the base's rows of run 112 and the final's rows of run 116, which
run 117 reproduced to every digit of the file.

Verdicts::

    SIGNOFF PASS hapuku_dsp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hapuku_dsp_final: 33 passed; not applicable: levels

Every check passed on both, ``record`` among them (20 of 20 and 21 of 21 items),
and no item is open: ``signoff/pending`` holds one row only, for the final
revision's early run (``early/hapuku_dsp_final:exceptions:paths``), which no whole
run reads.

What the release runs did not check
-----------------------------------

The release DRC ran the kit's main deck only, 590 KLayout rules, with 0 markers
on both revisions. Its note reads "the kit's extra rules were not run: this is a
release of over 10,000 cells". The extra rules ran in run 117's sign-off runs on
the same GDS files, 862 rules in all, with 0 markers on both revisions. As in every
run, the density rules were not checked and the SRAMs were read as black boxes
(the tool's notes).

=================== =========== ===========
check               base        final
=================== =========== ===========
DRC, main deck      706 s, 0    747 s, 0
mutants (own bench) 96.7%, 90%  96.7%, 90%
record              20 of 20    21 of 21
=================== =========== ===========

The mutant figures are what the release counts: the design's own bench alone,
without the probe bench (29 of 30 and 18 of 20 on each revision), against the
limits of 85% and 70%.

Record run
----------

Since run 116 had written the final revision's rows of ``runs/signoff.csv``
before it was cut off, one more whole run of the final revision on the same
layout wrote them again with ``--record``, 15:55 to 16:34::

    signoff run signoff/hapuku_dsp_final.toml -D build=build --out build/signoff/hapuku_dsp_final_record --record
    SIGNOFF PASS hapuku_dsp_final: 32 passed; not applicable: levels, record

It left ``runs/signoff.csv`` byte for byte as committed, so the final revision's
recorded figures now come from a whole run that ended SIGNOFF PASS. Its DRC ran
the main and extra decks (862 rules) with 0 markers.
