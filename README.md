# Hapuku-DSP

**Status at this commit: three of five designs signed off.**** The RTL mends two faults found in every
revision (DR28, the lock frame's stem 0 table read, and DR29, the FIFO reset
asserting into registers it does not clear). Run 145 laid out all five designs
from it (RTL of commit b813dfe, flow of commit c252f4a) and ran sign-off on
each: the base, the final revision and the final revision 2 end SIGNOFF PASS; the 48 kHz grade and the grade revision 2 end SIGNOFF FAIL (setup -0.074 ns on two SRAMs' read paths, and a dangling buffer that the grade's routed ECO left). Figures below name their run and commit.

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
commit 7277a1a until the mends of DR28 and DR29, which change the RTL of every
revision.

![Routed layout of the base, run 145](runs/layout_small.png)

## Targets and results

Sign-off of run 145 (`signoff run --record`, figures in `runs/signoff.csv`), on
the layouts of the RTL of b813dfe made by the flow of commit c252f4a. The cell
count is sign-off's, without the SRAMs.

| Target | Base | Final revision | 48 kHz grade | Final revision 2 | Grade revision 2 |
|---|---|---|---|---|---|
| run 145 verdict | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL (slack, structure), 30 passed | SIGNOFF PASS, 32 passed | SIGNOFF FAIL (slack, structure), 30 passed |
| setup, slow corner | +0.502 ns | +0.195 ns | -0.074 ns (SRAM 5 and 6 read paths) | +0.197 ns | -0.074 ns (as the grade) |
| hold at every corner | +0.066 ns | +0.016 ns | +0.078 ns | +0.054 ns | +0.078 ns |
| about 31,500 cells (final: about 8% more) | 31,588 | 33,201 | 34,365 | 33,158 (patched RTL's netlist) | 34,302 (patched RTL's netlist) |
| routed utilization 51% (others near 55%, at most 56%) | 50.79% | 54.78% | 55.85% | 54.81% | 55.87% |
| power in the bench workload | 32.0 mW | 34.7 mW | 37.6 mW | 34.7 mW | 37.7 mW |
| Release 1.2 verdict (run 138, without the mends) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Utilization is the project's own check on the routed database (`make checks`).
The base was signed off with `make signoff-base`; the other four ran the same own
checks and `signoff run --record` by the same commands with the finished
databases held, as the record of run 145 says.

Earlier releases, their verdicts and the Release 1.3 work on the spare cells and
the metal-only revision 3 are in [the release history](doc/releases.rst).

## What is closed and what is open

Closed at this commit:

- DR28 and DR29 are mended in the RTL of every revision, and the `lock_frame` run
  and the probe checks on the FIFO reset crossings fail before the mends and pass
  after them on every configuration (runs 143 and 144).
- The base, the final revision and the final revision 2 are laid out from this
  RTL and end SIGNOFF PASS (run 145). The base's routed utilization is back inside
  51% +-1 with shared tie cells, and its sign-off reads the reset crossing bound
  that its constraints state (3 ns on chip), as the final revision's has since
  Release 1.0. The final revision 2's ECO planner finds its `INFO` tie in the new
  netlist, and the new flops of both revisions 2 go on the shortest chains.
- The router markers that the routed ECO could not clear (a net run into an
  SRAM's outline on Metal4) are routed again by the markers stage, with 0 markers
  and 0 antenna nets on all five designs.

Open (details in `signoff/pending` and the record of run 145):

- The 48 kHz grade misses setup by 0.074 ns on SRAM 5's and 6's read paths, whose
  SRAM clock comes about 0.9 ns after the capturing registers' behind the tree's
  delay buffers. A routed-ECO step that took those buffers out was tried twice and
  taken out again. The grade revision 2, built on the grade's database, inherits
  the miss.
- The grade's routed ECO left a repair buffer (`place11489`) with no signal
  connections when `remove_buffers` failed on it (GRT-0703); sign-off's structure
  check fails on its undriven input, in both grade designs.
- The hand-off figures of `doc/integration.rst` (IR drop, DRC, port timing) are of
  run 112 and were not measured again on run 145's layouts; the views are run 145's.
- The spares stage and the metal-only revision 3 last ran on the layouts of commit
  7bcc2a7 and are out of `make signoff`; revision 3's bench passes with the mends.
- The earlier open items of Release 1.2 (ECO pattern queries, thin grade margins,
  equivalence points left to random cycles, surviving mutants, no fill, IR feed
  assumptions) stand as listed in the release history.
- CI (`.ci/run`, clean clone, empty HOME) passed at 9b04ad9 (exit 0, 4 minutes 20 seconds); this commit changes only this line.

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
