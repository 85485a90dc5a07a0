# Hapuku-DSP

**Status at this commit: the base, the final revision and the final revision 2
are signed off with this commit's bench; the grade and the grade revision 2 are
signed off with the bench of 9e3027b.** The RTL mends three
faults found in every revision (DR28, the lock frame's stem 0 table read, DR29,
the FIFO reset asserting into registers it does not clear, and DR30, an entry
applied at the lock edge). Run 146 laid out all five designs from it (RTL of
commit 08a6e93) and signed off the base, the final revision and the final
revision 2 (flow of commit ac5cde1). Run 147 laid out the 48 kHz grade and its
revision 2 again with the flow of commit e9b78ff, whose routed ECO gives back
delay cells with time to spare and whose last step mends hold on the routed
database: the grade ends SIGNOFF PASS at 55.92% routed utilization, and the grade revision 2, its ECO, ends SIGNOFF PASS at 55.94%.
Those verdicts were given with the bench of commit 9e3027b. The bench of
commit a2723dc adds a fourth lock to the `lock_frame` run, which checks at the
ports the phase of the core's count before the lock. Run 148 built the base, the
final revision and the final revision 2 again from an empty build area with it
(`make signoff-base`, `make signoff-final`, `make signoff-final-r2`, flow
unchanged since e9b78ff): each ends SIGNOFF PASS with the figures of run 146,
and the base's and the final revision's databases are byte for byte those of
run 146. The function checks of the grade and its revision 2 pass with the new
bench, but their layouts were not built again, so sign-off's gate-level
simulation of the new step on their netlists has not run. Figures below name
their run and commit.

Hapuku-DSP is the DSD256 mix, EQ and requantizer core of a mastering-console
processor on IHP SG13G2. Eight one-bit stems pass through 64-tap one-bit FIRs
built from partial-sum tables in eight 256x32 SRAMs, and gain-and-pan multipliers
scale them onto two buses. Each bus runs a delta-operator biquad EQ section and a
seventh-order one-bit requantizer to give a stereo DSD256 master. The core clock
(`clk`) runs at 135.4752 MHz, 12 cycles per bit, and a 25 MHz register ring
(`ring_clk`) loads tables, gains and coefficients. The block is flat
(`hapuku_dsp`) with two modes, `func` and `shift`.

The final revision adds crossfades to the base. The 48 kHz-family grade runs the
final revision at 147.456 MHz (6.7816 ns) in the base's slot. Revision 2 of both
adds a crossfade status bit (`STATUS` bit 5, `RAMP`) and `INFO` at 0x21 as a
functional ECO on the released routed database. Every design has the same
1609.92 x 1016.82 um die, long side west to east. The base RTL was frozen at
commit 7277a1a until the mends of DR28 to DR30, which change the RTL of every
revision.

![Routed layout of the base, run 146](runs/layout_small.png)

## Targets and results

Sign-off (`signoff run --record`, figures in `runs/signoff.csv`) of the
layouts of the RTL of 08a6e93: the base, the final revision and the final
revision 2 from run 146 (flow of commit ac5cde1), the grade and the grade
revision 2 from run 147 (flow of commit e9b78ff, which gives the base and the
final revision the same databases as run 146's). Run 148 signed off the base,
the final revision and the final revision 2 again with the bench of a2723dc, on
layouts rebuilt by the flow of e9b78ff; its figures for them equal run 146's
to the digits in the table, and sign-off's record check passes against the
recorded ones. The cell count is sign-off's, without the
SRAMs.

| Target | Base | Final revision | 48 kHz grade | Final revision 2 | Grade revision 2 |
|---|---|---|---|---|---|
| verdict | run 148: SIGNOFF PASS, 31 passed (run 146: 30 passed) | run 148: SIGNOFF PASS, 33 passed (run 146: 32 passed) | run 147: SIGNOFF PASS, 32 passed (bench of 9e3027b) | run 148: SIGNOFF PASS, 33 passed (run 146: 32 passed) | run 147: SIGNOFF PASS, 32 passed (bench of 9e3027b) |
| setup, slow corner | +0.454 ns | +0.282 ns | +0.225 ns | +0.277 ns | +0.221 ns |
| hold at every corner | +0.069 ns | +0.071 ns | +0.002 ns | +0.071 ns | +0.002 ns |
| about 31,500 cells (final: about 8% more) | 32,070 | 33,067 | 34,611 | 33,194 (patched RTL's netlist) | 34,247 (patched RTL's netlist) |
| routed utilization 51% (others near 55%, at most 56%) | 51.34% | 54.87% | 55.92% | 54.89% | 55.94% |
| power in the bench workload | 33.0 mW | 33.7 mW | 37.5 mW | 33.7 mW | 37.5 mW |
| Release 1.2 verdict (run 138, before the mends) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Utilization is the project's own check on the routed database (`make checks`).
The base was signed off with `make signoff-base`; the other four ran the same own
checks and `signoff run --record` by the same commands with the finished
databases held, as the records of runs 146 and 147 say. The grade's hold slack
(+0.002 ns) is that of its `master_bit` output ports against their port budget;
the worst register path in its hold reports holds +0.073 ns at the fast corner.

![Routed layout of the 48 kHz grade, run 147](runs/147_grade_layout.png)

Earlier releases, their verdicts and the Release 1.3 work on the spare cells and
the metal-only revision 3 are in [the release history](doc/releases.rst).

## What is closed and what is open

Closed at this commit:

- DR28 to DR30 are mended in the RTL of every revision. The `lock_frame` run and
  the probe checks on the FIFO reset crossings fail before the mends and pass after
  them on every configuration (runs 143, 144 and 146). For DR30 the run locks twice
  more with a table write and a table read waiting at the lock edge.
- The base, the final revision and the final revision 2 are laid out from this
  RTL and end SIGNOFF PASS (run 146). The final revision's routed ECO keeps 0.1 ns
  of hold margin, as the grade's does, and the revision 2 ECO places its new flops
  and picks their nets so that none goes over the transition limit.
- The grade's SRAM read paths meet setup: the routed ECO moves the clock pin of an
  SRAM with under 0.1 ns of read slack up its clock path (SRAMs 5, 6 and 7 in run
  146), and sign-off's slack check passes.
- A repair buffer whose removal the global router refuses is kept whole or deleted,
  so no buffer is left without connections (two deleted in the grade's ECO).
- The 48 kHz grade ends SIGNOFF PASS (run 147). Its routed ECO makes the SRAM
  clock taps before its repairs and then gives each delay cell whose paths keep
  0.1 ns of hold on the extracted parasitics a 1x buffer or the smallest delay
  cell (607 cells, 4,278 um2), which takes the routed utilization to 55.92%; the
  markers stage repairs antennas on the nets it routes again; and a last step on
  the routed database's own extraction puts delay cells ahead of the pins below
  0.05 ns of hold (30 cells, 11 of them at SRAM 5, whose tap branch the ECO
  could not see).
- The specification's register path budget counts the longer wait of an entry
  at the lock edge (16 cycles, 169.8 ns, first `ring_clk` flop at R+5).
- The phase of the core's count before the lock is seen at the ports: the
  `lock_frame` run locks a fourth time with the first strobe one edge after an
  apply edge of the count and a table write waiting for that edge, which must be
  accepted before the lock. A reset value of all ones for the count (one edge
  late) passed the bench of 9e3027b and fails this run, as do a count two edges
  late and one edge early (run 148, mutants applied by hand to copies of the RTL;
  verification document, Mutant check).

Open (details in `signoff/pending` and the records of runs 146 to 148):

- Sign-off's gate-level simulation (gatesim) has not run the `lock_frame` run's
  fourth lock on the netlists of the grade and the grade revision 2, whose SIGNOFF
  PASS verdicts are of the bench of 9e3027b (run 147); their bench, coverage and
  mutant checks pass with it (run 148). Their layouts were started again in run
  148 and had not finished detailed routing when the session ended. On the base, the final revision and the final revision 2 gatesim
  passes with it (run 148).

- The project's own clock check fails on the grade revision 2: it reads the
  routed database, where it counts the clock pins of SRAMs 5 to 7, which the
  grade's ECO taps up to 0.2 ns before their read registers on purpose, and
  finds a spread of 0.557 ns at the slow corner against its bound of 0.4 ns
  (SRAM 5 at 1.847 ns). The grade passes it on its clock tree database, before
  the taps; sign-off's clock checks pass on both.
- The grade's hold slack is +0.002 ns, on its `master_bit` output ports against
  their port budget, with no margin there.
- The markers stage's antenna rounds did not clear a net whose long Metal3 run
  ends on the gate: tried on run 146's ECO database, three diodes put 25 to 45 um
  from the pin left `net16113` at a ratio of 383 (run 147's layout has no such
  net). The flow's own timing report after the final stage reads -0.016 ns of
  hold at the fast corner on the grade, where sign-off reads +0.002 ns; the
  difference was not traced.
- The hand-off figures of `doc/integration.rst` (IR drop, DRC, port timing) are of
  run 112 and were not measured again on runs 146 and 147's layouts; the views are
  of the layouts in the table above.
- The spares stage and the metal-only revision 3 last ran on the layouts of commit
  7bcc2a7 and are out of `make signoff`; revision 3's bench passes with the mends.
- The earlier open items of Release 1.2 (ECO pattern queries, thin grade margins,
  equivalence points left to random cycles, surviving mutants, no fill, IR feed
  assumptions) stand as listed in the release history.
- CI (`.ci/run`, clean clone, empty HOME) passed at ac4bceb (exit 0, 5 minutes 36 seconds). At 8b4a8c1, after a2723dc changed the bench, the case generator and the lock_frame case, `.ci/run` passed in a clean clone with an empty HOME (exit 0, 7 minutes 43 seconds, run 148); the commits after it change the README and the run records only.

## Build and test

CI runs `.ci/run`, which checks the tools and then runs the test command:

    make -j2 ci

It runs sign-off's function checks, the flow through placement with an early
sign-off, and the benches of the other designs.

`make -j2 signoff` (with `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`) builds all five designs to GDS, two at a time, then runs the
project's checks and `signoff run` on each. `make final`, `grade`, `final-r2` and
`grade-r2` build one design, `make views` writes the hand-off views, and
`python3 -m model.make_cases` regenerates `tests/cases/`. A stage reruns when the
content of its inputs changes. Every stage runs 7 threads, because the placer and
router repeat a result only at a fixed thread count.

The tools are the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, make, patch and Python 3 with NumPy. The IHP SG13G2 kit
in `$PDK_ROOT` and the OpenROAD flow platform in `$FLOW_HOME` are read in place.

## Documents

The specification, interface, design review, verification, crossfade and
integration documents are in `doc/`. `runs/` holds the table of runs and a record
of each run that decided something.
