# Hapuku-DSP

The figures in this README come from the Release 1.2 records at commit 6ca98f7
and from the earlier sign-off runs on the same layouts that the targets table
names. The later commits, up to 5d99516, change only documents and run records.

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

The targets are the specification's. Rows marked 138 come from run 138, the
Release 1.2 `make -j2 signoff` of all five designs at 6ca98f7, whose record check
held each design to its rows in `runs/signoff.csv`. Rows marked 112 to 135 come
from the whole sign-off run on the same layout: run 112 at a229157 (base), 117 at
2a91c32 (final), 127 at 34fd6cb (grade) and 135 at f36e76f (revisions 2). Run 138
rebuilt the released three byte for byte. The cell count is sign-off's, without
the SRAMs, and the grade is timed at 6.7816 ns.

| Target | Base | Final revision | 48 kHz grade | Final revision 2 | Grade revision 2 | Release 1.3: final revision 2 with spares (tapeout) | Release 1.3: final revision 3 | Runs |
|---|---|---|---|---|---|---|---|---|
| bench runs pass, bit-exact with the model, probe bench too | 9 of 9 | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 | (pending) | (pending) | 112 to 135 |
| latency at most 19 + 4N cycles and equal every frame, one bit per bus every 12 cycles | 22 cycles (N = 1), spread 0, 12-cycle frame | the same | the same | the same | the same | (pending) | (pending) | 138 |
| about 31,500 cells (final: about 8% more) | 31,687 | 33,123 | 34,410 | 33,307 | 34,058 | (pending) | (pending) | 138 |
| coverage 90% of lines and branches | 99.4%, 98.9% | 99.5%, 99.0% | the same | the same | the same | (pending) | (pending) | 112 to 135 |
| mutants 26 of 30, 14 of 20 (control) | 29 of 30, 19 of 20 | the same | the same | the same | the same | (pending) | (pending) | 112 to 135 |
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | +0.169 ns (reset crossing) | +0.296 ns (mixer) | +0.0615 ns (SRAM 7 read register) | +0.291 ns (mixer) | +0.0615 ns | (pending) | (pending) | 138 |
| hold at every corner, 50 ps uncertainty | +0.061 ns | +0.008 ns (SRAM 4 write enable) | +0.053 ns (SRAM 4 input) | +0.058 ns (coefficient shadow register) | +0.053 ns | (pending) | (pending) | 138 |
| transition 0.75 ns, fanout 8, pins over | 0, worst 0.702 ns | 0, 0.681 ns | 0, 0.653 ns | 0, 0.681 ns | 0, 0.653 ns | (pending) | (pending) | 112 to 135 |
| clock pins 150 ps (typical), port register skew | 76.2 ps, 0.258 ns | 82.2 ps, 0.408 ns | 78.9 ps, 0.282 ns | 82.2 ps, 0.407 ns | 78.9 ps, 0.282 ns | (pending) | (pending) | 112 to 135 |
| routed utilization 51% (others near 55%, at most 56%) | 51.8% | 54.96% | 55.66% | 54.99% | 55.68% | (pending) | (pending) | 138 |
| routing, antennas, DRC (862 rules) and LVS clean | clean | clean | clean | clean | clean | (pending) | (pending) | 112 to 135 |
| static IR drop 3% per rail | 0.081% | 0.103% | 0.120% | 0.103% | 0.120% | (pending) | (pending) | 112 to 135 |
| equivalence, points left to random cycles | not recorded | not recorded | pass, 106 of 14,615 | pass, 106 of 14,621 | pass, 106 of 14,621 | (pending) | (pending) | 127, 135 |
| die, pins and SRAMs as the base (frozen check) | reference | pass | pass | pass | pass | (pending) | (pending) | 138 |
| ECO cells added (bound), none removed, moved or resized | none | none | none | 18 (22), 56 nets rerouted | 12 (18), 53 nets rerouted | (pending) | (pending) | 138 |
| power in the bench workload (no target) | 32.8 mW | 35.5 mW | 36.4 mW | 35.5 mW | 36.4 mW | (pending) | (pending) | 138 |

## Release 1.2 verdicts

| Run at 6ca98f7 | Design | Verdict |
|---|---|---|
| 138, `make -j2 -k signoff` in a fresh clone with an empty build folder | base | SIGNOFF PASS (30 passed; not applicable: lock, frozen, levels, faults) |
| 138 | final revision, grade, both revisions 2 | SIGNOFF PASS each (32 passed; not applicable: lock, levels) |
| 139, `signoff run --release` on run 138's layouts | both revisions 2 | SIGNOFF PASS each (33 passed; not applicable: levels) |

Run 138 took 2 hours 21 minutes 53 seconds and ended with exit status 0. The
lock check does not apply in a clone away from the lock's source, and `signoff
lock` in the working checkout at 6ca98f7 ended LOCK PASS. Earlier releases and
runs are described in [the release history](doc/releases.rst).

## Release 1.3 (in progress)

Release 1.3 adds spare-cell clusters to the final revision 2 (the tapeout
database, `make final-r2-spares`) and makes revision 3 (`STATUS` bit 6
`RAMP_DONE`, `INFO` 0x31, `eco/ramp_done.patch`) as a metal-only change on it
(`make final-r3`). Neither design is signed off yet.

- Revision 3's patched bench passes all 12 runs, `ramp_done` included (16 of 16
  bench items, `signoff run --only lock,design,bench`, commit 62f44bd), and 13
  of 14 hand-made RTL mutants of the change are caught. The clear-wins mutant
  cannot be observed (DR22).
- Run 140, a `make -j2 -k signoff` of the released five from an empty build
  folder at 5d99516, rebuilt revision 2's database byte for byte (md5 30ca390e)
  and ended SIGNOFF PASS on the final revision, the grade and both revisions 2
  (33 passed each). The base's sign-off was still running when this was
  written.
- The spares stage (run 141) places 39 clusters of 18 cells, 8,208 um2 or 0.69%
  of the free core, at 55.68% utilization, and routes only their 156 tie nets
  with every other net held (0 markers, 0 antenna nets, every released net's
  wiring unchanged). Its first build failed the spread check (214.47 um); the
  second passed with a worst distance of 174.39 um against the 200 um bound. A
  fifth pass, which also holds the router's patch shapes, repeats byte for byte
  (final database md5 e55ab7fa). The clock skew and scan shift checks still
  count the tied spare flops, and full sign-off was not run. Revision 3 below was
  made on the second build with the earlier scripts and must be made again.
- Revision 3's stage (run 142) plans and rewires 15 spares with no cell added,
  moved, removed or resized, and its netlist agrees with revision 3's RTL on
  every register. Three routing attempts that rerouted the `STATUS` write net
  left 3 to 10 spacing markers; the fourth builds that decode from spares and
  routes all 36 changed nets on Metal1 to Metal4 with every other net held (0
  markers, 0 antenna nets, every other net's wiring unchanged). Its own timing
  misses setup by 0.378 ns on the new `RAMP_DONE` path, which crosses between
  two clusters and ends on an early clock leaf, so it is not signed off. Its
  mask list against the spares GDS changes Metal1 to Metal4 and Via1 to Via3
  only, with the base layers, Metal5, Via4 and the top metals held.
- CI with the `ramp_done` bench passed on a clean clone at 22f7771 (14 minutes
  5 seconds, with the flows above running beside it).

## What is closed and what is open

The specification, interface, reference model, RTL and testbench are closed, and
each of the project's own checks was seen to fail on a bad input. All five
designs are signed off with their views in `views/`. The `rtl` check lists the
table bank's stem selects and the mute history as retimed, because synthesis
merges five stem selects into mixer registers and inverts two mute bits.

Open:

- The ECO's net queries and next-state comparison rest on 16,384 weighted random
  patterns. An earlier set of 4,096 let a wrong bit 5 term through (run 133).
  Only sign-off's equivalence check proves the finished layouts.
- The ECO stage has no sweep of dead gates. This patch leaves none (run 133).
- In the `ramp_status` run, a `RAMP` fault at an edge other than E13 heals within
  the frame once locked, so only requests made before lock catch it. No read can
  follow a write by fewer than three frames over the ring.
- The grade's setup margin is thin (SRAM 7's clock to data out is 5.19 ns), and
  its utilization is close to the 56% bound.
- The equivalence check leaves 106 compare points of the grade and of the
  revisions 2 (requantizer states) to 20,000 random cycles.
- Counted by the design's own bench alone, as in the release runs, mutants 31, 94
  and 96 survive (runs 118, 132 and 139). The probe bench catches 94.
- The final revision's `rst_n` crossing bound counts the reference register's
  clock latency, which leaves 3 ns on chip. The base keeps its tighter bound, and
  the flow of both still works to it.
- Sign-off's DRC did not run the density rules, and the layout has no metal or
  active fill. Fill is left to the chip.
- Two mutants survive in sign-off's count ("active SHIFT not reset" and "result
  status copied in every cycle"). The probe bench catches both on the base's RTL
  but cannot attach to sign-off's flat netlist.
- The IR feed points assume chip TopMetal2 rails every 201.6 um per net, so the
  chip must feed the block at least that densely.
- The final revision's hold margin at SRAM 4's write enable is thin, because the
  two clock branches share only the root (run 120). Revision 2 adds a delay cell
  there (+0.085 ns).
- The grade keeps the same two surviving mutants, for the same reason.

## Build and test

CI runs `.ci/run`, which checks the tools and then runs the test command:

    make -j2 ci

It runs sign-off's function checks, the flow through placement with an early
sign-off, and the benches of the other designs. On a clean clone with an empty
HOME at 6ca98f7 it took 4 minutes 58 seconds with nothing else running.

`make -j2 signoff` builds all five designs to GDS, two at a time, then runs the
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
