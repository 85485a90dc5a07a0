# Hapuku-DSP

**Status at this commit: three of five designs signed off.** The RTL mends three
faults found in every revision (DR28, the lock frame's stem 0 table read, DR29,
the FIFO reset asserting into registers it does not clear, and DR30, an entry
applied at the lock edge). Run 146 laid out all five designs from it (RTL of
commit 08a6e93, flow of commit ac5cde1) and ran sign-off on each: the base,
the final revision and the final revision 2 end SIGNOFF PASS; the 48 kHz grade and
the grade revision 2 end SIGNOFF FAIL (the grade on one antenna net and on 56.26%
routed utilization against 56%, its revision 2 on the utilization). Figures below name their run and commit.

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

Sign-off of run 146 (`signoff run --record`, figures in `runs/signoff.csv`), on
the layouts of the RTL of 08a6e93 made by the flow of commit ac5cde1. The cell
count is sign-off's, without the SRAMs.

| Target | Base | Final revision | 48 kHz grade | Final revision 2 | Grade revision 2 |
|---|---|---|---|---|---|
| run 146 verdict | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL (antenna, goals), 30 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL (goals), 31 passed |
| setup, slow corner | +0.454 ns | +0.282 ns | +0.065 ns | +0.277 ns | +0.065 ns |
| hold at every corner | +0.069 ns | +0.071 ns | +0.001 ns | +0.071 ns | +0.002 ns |
| about 31,500 cells (final: about 8% more) | 32,070 | 33,067 | 34,622 | 33,194 (patched RTL's netlist) | 34,247 (patched RTL's netlist) |
| routed utilization 51% (others near 55%, at most 56%) | 51.34% | 54.87% | 56.26% (over) | 54.89% | 56.29% (over, sign-off's figure) |
| power in the bench workload | 33.0 mW | 33.7 mW | 37.5 mW | 33.7 mW | 37.6 mW |
| Release 1.2 verdict (run 138, before the mends) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Utilization is the project's own check on the routed database (`make checks`).
The base was signed off with `make signoff-base`; the other four ran the same own
checks and `signoff run --record` by the same commands with the finished
databases held, as the record of run 146 says.

![Routed layout of the 48 kHz grade, run 146](runs/146_grade_layout.png)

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

Open (details in `signoff/pending` and the record of run 146):

- The 48 kHz grade fails sign-off's antenna check on one net (`net16113`, ratio
  262 against 200 on Metal3 at an SRAM input hold cell), which the markers stage
  routed again and left unrepaired, and the project's utilization check (56.26%
  against at most 56%, which sign-off's goals check also reads). The grade
  revision 2, built on the grade's database, inherits the utilization miss; its
  own ECO rerouted the antenna net and passes the antenna check. The grade's hold
  slack is +0.001 ns, with no margin. The project's own checks on the grade
  revision 2 stopped at the placed-area check (56.3% against 56%), so its later own
  checks did not run.
- The hand-off figures of `doc/integration.rst` (IR drop, DRC, port timing) are of
  run 112 and were not measured again on run 146's layouts; the views are run 146's.
- The spares stage and the metal-only revision 3 last ran on the layouts of commit
  7bcc2a7 and are out of `make signoff`; revision 3's bench passes with the mends.
- The earlier open items of Release 1.2 (ECO pattern queries, thin grade margins,
  equivalence points left to random cycles, surviving mutants, no fill, IR feed
  assumptions) stand as listed in the release history.
- CI (`.ci/run`, clean clone, empty HOME) passed at 1a9a6f6 (exit 0, 6 minutes 42 seconds); the commits after it change documents, views and recorded figures only.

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
