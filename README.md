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

**Status: not signed off.** The base revision is routed to GDS (run 105), but setup at the
slow corner misses by 0.60 ns, fast-corner hold by 0.05 ns, and the router leaves
178 markers in one SRAM channel. Every miss stands in `signoff/pending` with its
figure. The base RTL is frozen at commit 7277a1a.

## Targets and results

Each row names the run and the commit its figure comes from. Run numbers
refer to `runs/runs.csv` and its records.

| Target (specification) | Measured | Run | Commit |
|---|---|---|---|
| function: bench passes, bit-exact against the reference model | 9 of 9 runs pass | signoff bench | 7277a1a |
| latency at most 19 + 4N cycles, the same every frame | 22 cycles for N = 1 (bound 23), spread 0 | signoff bench | 7277a1a |
| one bit per bus every 12-cycle frame | 12 cycles per frame | signoff bench | 7277a1a |
| EQ sections per bus, 1 to 3, nearest 31,500 cells | 1 (two gave 39,806 cells) | first synthesis | 18ebbfc |
| about 31,500 cells plus eight SRAMs | 31,687 synthesized cells | signoff size | 7277a1a |
| coverage 90% of lines and branches | 99.4% lines, 98.9% branches | signoff coverage | 7277a1a |
| mutants 26 of 30 and 14 of 20 | 29 of 30, 18 of 20 | signoff mutants | 7277a1a |
| placed setup within 5% of the period (WNS >= -0.37 ns) | +0.24 ns, no overflow | run 008 | 074b9cb |
| setup at the slow corner with 5% OCV, 0.2 ns uncertainty | -0.600 ns (nominal extraction) | run 105 | 1e8819a |
| hold at slow and fast corners, 50 ps uncertainty | slow +0.124 ns, fast -0.054 ns | run 105 | 1e8819a |
| outline 1.6:1, long side west to east, 51% at routing | core 1579.20 x 986.58 um (1.6007:1), 52.0% | run 105 | 1e8819a |
| final revision near 55%, never above 56% | trial synthesis +7.3% of the base's cells, about 54.7% estimated (not placed) | crossfade trial | 7b435d6 |
| clock tree within the fanout limit of 8, registers at ports near the mean arrival | 8 loads at most; port registers within 0.101 ns | run 103 | b5f5fa6 |
| signals on Metal1 to Metal5, power on Metal5 and TopMetal1 | held by the router's layers and the floorplan check | run 008 | 074b9cb |
| router DRC clean | 178 markers, all in strip A's lower channel | run 105 | 1e8819a |
| static IR drop within 3% per rail | VDD 0.18%, VSS 0.07%, fed over all of the block's TopMetal1 pins (the chip's TopMetal2 crossings are not modelled yet) | full sign-off run on run 105 | 1e8819a |
| DRC and LVS clean | LVS: one extracted short from the channel's via shorts; DRC partly measured before the run was stopped: 1,302 back-end markers (M2.b 1,298), 262 NW.b1, front end clean, two extra-rule parts unfinished | full sign-off run on run 105 | 1e8819a |


## What is closed and what is open

Closed: the specification, interface and review tables; the reference model with
its NTF design, EQ study and SNR measurement (164.8 dB in band at -6 dBFS against a
target of 120 dB); the full-size RTL with its testbench, coverage and mutants in CI;
constraints for both modes; the flow from synthesis to GDS with content-based
rebuilds; the designed floorplan with the router keeping Metal5 over the SRAM
strips; scan in eight chains; clock trees; the own checks (floorplan and scan
targets, four-state reset check, scan shift, utilization, clock skew), each seen to
fail on a bad input; the crossfade drop as a patch in `eco/`, its trial synthesis,
and its bench on the patched copy (ten runs pass, latency 22).

Base RTL freeze: commit 7277a1a. The outline is frozen with it: die 1599.36 x
1009.26 um (1,614,170 um2), core 1579.20 x 986.58 um (1,558,007 um2), SRAM strips and
pins as placed by `flow/floorplan.tcl`. The routed base measures 52.0%, one point
over the 51% aim.

Open, each with its figure in `signoff/pending`:
- strip A's lower channel is too narrow once the clock tree stage has added its
  buffers and SRAM delay cells, so global routing overflows there and the detailed
  router leaves 178 shorts and spacing markers;
- routed setup misses by 0.60 ns at the slow corner (buffer chains that the fanout
  limit of 8 builds on the mixer's select nets) and fast-corner hold by 0.05 ns on
  scan inputs; no ECO round has been run yet;
- five nets break the antenna rule after detailed routing;
- the full sign-off run on run 105 (both modes, every corner) was stopped in the
  DRC deck's extra rules, so `runs/signoff.csv` is not written yet. The main deck
  finds 1,298 Metal2 spacing (M2.b), 4 M5.b and 262 well spacing (NW.b1) markers,
  not yet diagnosed. The run fails antenna,
  clocks (24 history clock pins at 228 ps of slew at typical), electrical (543 pins
  over the SDC's own 0.75 ns transition limit), routing, rtl, lvs and slack, with
  setup and recovery misses in the shift mode from `rst_n` through the bypassed
  reset synchronizers. It passes lock, design, size, bench, coverage, mutants,
  gatesim, structure, crossings, equiv, placement, macros, grid, power, ir, corners,
  parasitics, sdc, constrained and exceptions;
- the `rtl` check finds one register and 80 SRAM inputs that differ from the RTL,
  although equivalence with the synthesized netlist and gate simulation pass; its
  cause is not found;
- the bench does not model synchronizer metastability or random synchronizer
  delay; the clocks keep fixed periods in every run;
- the final revision has no sign-off configuration or layout yet.


## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off tool's function checks (lock, design, bench, coverage, mutants),
the flow through placement, `signoff run --early` on the placed database and the
project's floorplan check. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | the front end, one database per stage in `build/` |
| `make cts`, `route`, `droute`, `finish`, `gds` | clock trees and repair, global routing with repair and antennas, detailed routing and fill, final database, GDS |
| `make views` | Liberty, LEF abstract and SDC of the block |
| `make checks` | the project's own checks (floorplan and scan targets, four-state reset check, scan shift, utilization, clock skew) |
| `make signoff` | everything from a clean checkout to GDS, then the own checks and `signoff run signoff/hapuku_dsp.toml` |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `scripts/eco_apply.sh` | builds the final revision (crossfades) in a copy from `eco/crossfade.patch` |

Stages rerun when the content of their inputs changes, not their dates, and the flow
runs 8 threads (detailed routing 12). `build/` may be a link to a cache folder.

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
