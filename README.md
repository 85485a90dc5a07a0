# Hapuku-DSP

Hapuku-DSP is the DSD256 mix, EQ and requantizer core of a 130 nm mastering-console
processor, on IHP SG13G2. Eight one-bit stems run through 64-tap one-bit FIRs built
from partial-sum tables in eight 256x32 SRAMs, are scaled onto two buses by
gain-and-pan multipliers, and each bus runs a delta-operator biquad EQ section and a
seventh-order one-bit requantizer to a stereo DSD256 master. The core clock is
135.4752 MHz (12 cycles per bit), and a 25 MHz register ring loads tables, gains and
coefficients. The block is flat, one level `hapuku_dsp`, with modes `func` and
`shift`.

FIGURE_PLACEHOLDER

## Targets and results

STATUS_PLACEHOLDER

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off tool's function checks (lock, design, bench, coverage, mutants),
the flow through placement, `signoff run --early` on the placed database and the
project's floorplan check. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | the front end, one database per stage in `build/` |
| `make cts`, `route`, `finish` | clock trees and repair, routing, fill, final database and GDS |
| `make checks` | the project's own checks (floorplan and scan targets, four-state reset check, scan shift, utilization, clock skew) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/hapuku_dsp.toml` and the own checks |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `scripts/eco_apply.sh` | builds the final revision (crossfades) in a copy from `eco/crossfade.patch` |

Stages rerun when the content of their inputs changes, not their dates. `build/` may
be a link to a cache folder.

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the
OpenROAD flow platform in `$FLOW_HOME` (read in place, never copied).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: arithmetic, EQ, requantizer, schedule, register path, clocking, memories, scan, reference model |
| `doc/interface.rst` | ports, ring packets, registers, resets and every case where requests meet |
| `doc/design_review.rst` | the plan review's findings, fixes and the tests that cover them |
| `doc/verification.rst` | the testbench, its runs and the surviving mutants |
| `doc/crossfade.rst` | the final revision's crossfade drop and its trial synthesis |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
