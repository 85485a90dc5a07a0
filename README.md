# Hapuku-DSP

Hapuku-DSP is the DSD256 mix, EQ and requantizer core of a 130 nm mastering-console
processor, on IHP SG13G2. Eight one-bit stems run through 64-tap one-bit FIRs built
from partial-sum tables in eight 256x32 SRAMs, are scaled onto two buses by
gain-and-pan multipliers, and each bus then runs a delta-operator biquad EQ section
and a seventh-order one-bit requantizer to a stereo DSD256 master. The core clock is
135.4752 MHz (12 cycles per bit), and a 25 MHz register ring loads tables, gains and
coefficients. The block is flat, one level `hapuku_dsp`, with modes `func` and
`shift`.

![Routed layout](runs/layout_small.png)

**Status: not signed off.** The base revision is routed to GDS (run 110), and the
whole sign-off run on it (commit 229e0f6, recorded in `runs/signoff.csv`) ends
SIGNOFF OPEN: 27 checks pass, among them slack, DRC and LVS, while clocks and
electrical are open. Setup and hold are met in both modes at every corner. The open
checks stand in `signoff/pending` with their figures. The base RTL is frozen at
commit 7277a1a.

## Targets and results

Each row names the run and the commit its figure comes from. Run numbers
refer to `runs/runs.csv` and its records; "sign-off" is the whole `signoff run`
on run 110's layout.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| function: bench passes, bit-exact against the reference model | 9 of 9 runs pass | sign-off bench | 229e0f6 |
| latency at most 19 + 4N cycles, the same every frame | 22 cycles for N = 1 (bound 23), spread 0 | sign-off bench | 229e0f6 |
| one bit per bus every 12-cycle frame | 12 cycles per frame | sign-off bench | 229e0f6 |
| EQ sections per bus, 1 to 3, nearest 31,500 cells | 1 (two gave 39,806 cells) | first synthesis | 18ebbfc |
| about 31,500 cells plus eight SRAMs | 31,687 synthesized cells | sign-off size | 229e0f6 |
| coverage 90% of lines and branches | 99.4% of lines, 98.9% of branches | sign-off coverage | 229e0f6 |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 (three survivors, see `doc/verification.rst`) | sign-off mutants | 229e0f6 |
| setup at 7.3814 ns, slow corner, 5% OCV, 0.2 ns uncertainty | +0.055 ns (func), every corner and mode met | sign-off slack | 229e0f6 |
| hold at every corner, 50 ps uncertainty | +0.055 ns worst | sign-off slack | 229e0f6 |
| transition at most 0.75 ns (our SDC), Liberty's limits, fanout 8 | 42 pins over 0.75 ns at the slow corner (worst 0.968 ns) | sign-off electrical | 229e0f6 |
| clock pins at most 150 ps at typical, port registers near the mean arrival | one pin at 168.6 ps; port registers within 0.100 ns | sign-off clocks, run 110 | 229e0f6 |
| outline 1.6:1, long side west to east, 51% at routing | core 1589.76 x 994.14 um (1.599:1), 51.2% | run 110 | 0981159 |
| final revision near 55%, never above 56% | trial synthesis +7.3% of the base's cells, about 54.9% estimated (not placed) | crossfade trial | 7b435d6 |
| signals on Metal1 to Metal5, power on Metal5 and TopMetal1 | held by the router's layers and the floorplan check | run 110 | 0981159 |
| routing clean, antennas | 0 router violations, opens or shorts, 0 antenna nets, 1,898,695 um of wire | sign-off routing, antenna | 229e0f6 |
| static IR drop within 3% per rail, fed at the chip's TopMetal2 crossings | VDD 0.057%, VSS 0.085% (105 feed points per net) | sign-off ir | 229e0f6 |
| power in the bench workload (no target) | 32.5 mW | sign-off power | 229e0f6 |
| DRC and LVS clean | DRC 0 markers over 862 rules, LVS clean (density rules not run, SRAM insides not checked: notes of the tool) | sign-off drc, lvs | 229e0f6 |

## What is closed and what is open

Closed: the specification, interface and review tables; the reference model with
its NTF design, EQ study and SNR measurement (164.8 dB in band at -6 dBFS against a
target of 120 dB); the full-size RTL with its testbench, coverage and mutants in CI;
constraints for both modes, with both reset ports bounded through the bypassed
reset synchronizers in the shift mode; the flow from synthesis to GDS with
content-based rebuilds, including a routed ECO stage; the floorplan with wide lower
channels, separated SRAM pairs and a well halo under each SRAM; scan in eight
chains; clock trees; the own checks (floorplan and scan targets, SRAM spacing,
four-state reset check, scan shift, utilization, clock skew), each seen to fail on
a bad input; the crossfade drop as a patch in `eco/`, its trial synthesis, and its
bench on the patched copy (ten runs pass, latency 22).

Base RTL freeze: commit 7277a1a. The outline was set at the freeze and moved once
afterwards, for the rule and router markers of run 105 (runs 009 and 110): die
1609.92 x 1016.82 um (1,636,999 um2), core 1589.76 x 994.14 um (1,580,444 um2),
SRAM strips and pins as placed by `flow/floorplan.tcl`. The routed base measures
51.2% (606,964 um2 of cells over the core less 395,908 um2 of SRAMs).

Open (the first two stand in `signoff/pending` with their figures):
- 42 pins over our own 0.75 ns transition limit at the slow corner (worst
  0.968 ns). The routed ECO sizes up drivers on the extracted routes, but it can
  add buffers only on estimates, which read these nets 0.2 to 0.4 ns faster than
  sign-off;
- one clock pin of the mixer at 168.6 ps of slew at the typical corner against
  150 ps, on a leaf net that the ECO routed again;
- the sign-off DRC did not run the density rules (its own note), and the layout
  has filler cells but no metal or active fill;
- the bench does not model synchronizer metastability or random synchronizer
  delay; the clocks keep fixed periods in every run;
- the IR feed points assume chip TopMetal2 rails every 201.6 um per net; the chip
  must feed the block at least that densely (specification, Power);
- the final revision has no sign-off configuration or layout yet.

The `rtl` check passes with the table bank's stem selects and the mute history
listed as retimed: synthesis merges five stem selects into equal mixer registers
and keeps two mute bits inverted under other names, so the netlist has no
register of those names, and what they feed rests on the check's random runs.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off tool's function checks (lock, design, bench, coverage, mutants),
the flow through placement, `signoff run --early` on the placed database and the
project's floorplan check. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | the front end, one database per stage in `build/` |
| `make cts`, `route`, `droute`, `eco`, `finish`, `gds` | clock trees and repair, global routing with repair and antennas, detailed routing with antenna rounds and fill, the routed ECO, final database, GDS |
| `make views` | Liberty, LEF abstract and SDC of the block |
| `make checks` | the project's own checks (floorplan and scan targets, four-state reset check, scan shift, utilization, clock skew) |
| `make signoff` | everything from a clean checkout to GDS, then the own checks and `signoff run signoff/hapuku_dsp.toml` |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `scripts/eco_apply.sh` | builds the final revision (crossfades) in a copy from `eco/crossfade.patch` |

Stages rerun when the content of their inputs changes, not their dates. The flow
runs 8 threads, and the detailed router and the ECO 14, since the router repeats
its result only at a fixed thread count. `build/` may be a link to a cache folder.

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME`, both read in place.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: arithmetic, EQ, requantizer, schedule, register path, clocking, memories, scan, floorplan, power, size, reference model |
| `doc/interface.rst` | ports, ring packets, registers, resets and every case where requests meet |
| `doc/design_review.rst` | the plan reviews' findings, fixes and the tests that cover them |
| `doc/verification.rst` | the testbench, its runs and the surviving mutants |
| `doc/crossfade.rst` | the final revision's crossfade drop and its trial synthesis |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
