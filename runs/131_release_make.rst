Run 131: make -j2 signoff of all three at the Release 1.1 commit
=================================================================

``make -j2 -k signoff`` in a fresh clone of commit ad300e8 with an empty build
folder, under ``/usr/bin/time -v``, with nothing else running on the machine,
from 00:09:04 to 02:11:06 on 2026-12-22: 2 hours 2 minutes 1 second of wall
clock, exit status 0, peak resident memory 5.2 GB. The base and the final
revision keep their 7 threads and the grade runs 7 too; ``-j2`` holds the make to
two jobs at a time, so at most 14 of the 15 cores were busy. Verdicts::

    SIGNOFF PASS hapuku_dsp_48k: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp_final: 33 passed; not applicable: levels
    SIGNOFF PASS hapuku_dsp: 31 passed; not applicable: frozen, levels, faults

Databases (md5 of each stage's ``hapuku_dsp.odb``), against run 117 for the base
and the final revision and run 127 for the grade:

============ ================ ================ ================ ===============
design       place            cts              eco and final    same as
============ ================ ================ ================ ===============
base         c413e34d         79a7ced6         7f029589         run 117
final        5695b87d         b5c9a6f0         17a0f8d2         run 117
grade        7bb1ed4c         8ebc6d1b         fd736c6f         run 127
============ ================ ================ ================ ===============

The grade's clock tree, global route, detailed route, ECO and final databases are
byte-identical to run 127's. Its placement database differs in bytes only, as in
run 129, since it holds the build folder's path (run 127 was built in another
folder). The GDS files differ from the earlier ones in bytes for all three,
since the stream writer stamps the date.

Project checks, all passing on each design: floorplan and scan targets, four-state
reset check (``xcheck``), scan shift through all eight chains, utilization (base
51.81%, final 54.96% within 54 to 56%, grade 55.66% within 0 to 56%), clock skew,
and the frozen check of the final revision and of the grade against the base.

Each sign-off ran the DRC's 862 rules with no marker (density not checked, the
SRAMs' insides not checked, as the tool notes) and found LVS clean. Its record
check found each recorded figure of ``runs/signoff.csv`` again (20 of 20 for the
base, 21 of 21 for the final revision and the grade). Figures:

============================= ========== ========== ==========
figure                        base       final      grade
============================= ========== ========== ==========
clk period, ns                7.3814     7.3814     6.7816
setup slack, ns               +0.169     +0.296     +0.061
hold slack, ns                +0.061     +0.008     +0.053
synth_cells (without SRAMs)   31,687     33,123     34,410
standard cell area, um2       613,714    651,016    659,255
free-core utilization, %      51.81      54.96      55.66
wire length, mm               1,927.1    2,074.3    2,094.1
power, mW                     32.76      35.48      36.40
mutants caught, all           29 of 30   29 of 30   29 of 30
mutants caught, control       19 of 20   19 of 20   19 of 20
============================= ========== ========== ==========

Cell area and utilization are the project's utilization check
(``scripts/utilization.tcl``), the rest sign-off's figures; the base's sign-off
has no utilization goal, and mutant counts are not recorded figures.

The mutant counts include the probe bench (extra bench of each configuration);
the survivors are 32 and 97 on the base's draw, and 31 and 96 on the final
revision's and the grade's: active ``SHIFT`` not reset and the result status
copied in every cycle (``doc/verification.rst``).
