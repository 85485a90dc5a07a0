# Hapuku-DSP

**Status at this commit: not signed off.** The RTL of this commit mends two faults
found in every revision (DR28, the lock frame's stem 0 table read, and DR29, the
FIFO reset asserting into registers it does not clear) and has passed the benches
of all six configurations, but it has not been laid out. The newest layouts (run
144) are of commit 131d182's RTL, whose FIFO flush ended one edge late. On them the
final revision and the grade ended SIGNOFF PASS, the base and the grade revision 2
failed, and the final revision 2 was not built. The Release 1.2 layouts, signed off
at 6ca98f7, hold both faults. Figures below name their run and commit.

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
1609.92 x 1016.82 um die, long side west to east. The base RTL is frozen at
commit 7277a1a.

![Routed layout](runs/layout_small.png)

## Targets and results

Run 144 (commit 131d182's RTL, sign-off at c293e27) against the Release 1.2 runs
(138, commit 6ca98f7, RTL without the mends). The cell count is sign-off's, without
the SRAMs.

| Target | Base | Final revision | 48 kHz grade | Final revision 2 | Grade revision 2 |
|---|---|---|---|---|---|
| run 144 verdict | SIGNOFF FAIL (slack) | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | not built (ECO planner) | SIGNOFF FAIL (bench, coverage, mutants, gatesim) |
| setup, slow corner | -0.093 ns (recovery, rst_n into the ring FIFO's reset synchronizer) | +0.270 ns | +0.032 ns | - | see run 144 |
| hold at every corner | +0.072 ns | +0.049 ns | +0.082 ns | - | see run 144 |
| about 31,500 cells (final: about 8% more) | 31,917 | 33,249 | 34,174 | - | - |
| routed utilization 51% (others near 55%, at most 56%) | 52.14% (own check FAIL) | passes | passes | - | not run (make stopped at the scan check) |
| power in the bench workload | 32.2 mW | 33.7 mW | 36.7 mW | - | - |
| Release 1.2 verdict (run 138, without the mends) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Earlier releases, their verdicts and the Release 1.3 work on the spare cells and
the metal-only revision 3 are in [the release history](doc/releases.rst).

## What is closed and what is open

Closed at this commit: the specification, interface, crossfade and review
documents state the mended behaviour (DR12, DR28, DR29, and the eight document
items on muting, refusals, status clears, resets, overload and `EQ_COEF`); the
`lock_frame` run and the probe checks on the FIFO reset crossings fail on the RTL
before the mends and pass after them on every configuration; the benches of all
six configurations pass (`signoff run --only design,bench`).

Open (details in `signoff/pending` and runs 143 and 144):

- Every design must be laid out again from this commit's RTL and signed off. No
  layout of it exists.
- The base's tight `rst_n` crossing bound missed recovery by 0.093 ns in run 144,
  and its routed utilization was 52.14% against 51% +-1.
- The final revision 2's ECO planner finds no single `INFO` term at
  `answer_data[4]` in the new netlist, so that revision has no new layout.
- The grade revision 2's ECO put its two flops on chains that were already the
  longest (spread 2 against 1).
- The spares stage and the metal-only revision 3 last ran on the layouts of commit
  7bcc2a7 and are out of `make signoff`; revision 3's bench passes with the mends.
- CI on c293e27 failed (revisions 2 and 3 benches, the first-cycle read after a
  ring reset). At b813dfe, whose RTL mends that, `.ci/run` passed on a clean clone
  with an empty HOME (exit 0, 4 minutes 25 seconds).
- The earlier open items of Release 1.2 (ECO pattern queries, thin grade margins,
  equivalence points left to random cycles, surviving mutants, no fill, IR feed
  assumptions) stand as listed in the release history.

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
