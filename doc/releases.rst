Hapuku-DSP releases and run history
===================================

.. default-role:: literal

This document holds the release records of Hapuku-DSP and the history of the runs
behind them, as written up to commit 5d99516.

Status
------

**Status.** Both revisions are signed off and released (Release 1.0 below).
`make -j2 signoff`, run from a fresh clone with an empty build folder (run 117,
commit 2a91c32), rebuilt both layouts and ended **SIGNOFF PASS** for the base
revision and the final revision (crossfades); at commit e16b1c7, with the grade's
flow in place, `make -j2 -k signoff-base signoff-final` from an empty build folder
rebuilt both databases byte for byte and ended **SIGNOFF PASS** for both again (run
128).
The 48 kHz-family speed grade, the final revision at 147.456 MHz (6.7816 ns) in the
base's slot, ended **SIGNOFF PASS** in a whole `--record` run on run 127's layout
(commit 34fd6cb), with every project check and the frozen check passing; its
figures are in `runs/signoff.csv`, and `signoff run --release` on it ended SIGNOFF
PASS (run 130). **Release 1.1** is made at commit ad300e8: `make -j2 signoff` from a
fresh clone with an empty build folder rebuilt all three layouts (the base's and
the final revision's byte for byte as in run 117, the grade's as in run 127) and
ended SIGNOFF PASS for all three in 2 hours 2 minutes (run 131), and `signoff run
--release` on the grade ended SIGNOFF PASS (run 132). See "Release 1.1".
**Release 1.2** is made at commit 6ca98f7: it adds revision 2 of the final
revision and of the grade (`STATUS` bit 5, `RAMP`, and `INFO` at 0x21), each a
functional ECO on its released routed database with no cell moved, removed or
resized (18 and 12 cells added). `make -j2 signoff` from a fresh clone with an
empty build folder rebuilt all five layouts, the released three byte for byte as
in run 131, and ended SIGNOFF PASS for all five in 2 hours 22 minutes (run 138),
and `signoff run --release` on both revisions 2 ended SIGNOFF PASS (run 139).
See "Release 1.2". The base RTL is frozen at commit 7277a1a.

Targets and results
-------------------

Each figure names the run and the commit it comes from. Run numbers refer to
`runs/runs.csv` and its records; "sign-off" is the whole `signoff run` on that
run's layout. Run 117 is `make -j2 signoff` from an empty build folder, which rebuilt runs 112 and 116 exactly.
Cell counts: Yosys's `stat` counts the eight SRAMs with the standard cells, and
sign-off's size check (`synth_cells` in `runs/signoff.csv`) counts standard cells
only, so it reads eight fewer. The grade's targets are the specification's, with
`clk` at 6.7816 ns.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Base
     - Final
     - 48 kHz grade (6.7816 ns)
   * - function: bench passes, bit-exact against the reference model
     - 9 of 9 runs, plus the probe bench (sign-off bench, run 112, a229157)
     - 11 of 11 runs on the patched copy, among them the ramp runs, plus the probe bench (sign-off, run 117, 2a91c32)
     - 11 of 11 runs on the grade's copy at 6.7816 ns with its own cases, plus the probe bench (sign-off, run 127, 34fd6cb)
   * - latency at most 19 + 4N cycles, the same every frame
     - 22 cycles for N = 1 (bound 23), spread 0 (run 112, a229157)
     - 22 cycles for N = 1 (bound 23), spread 0 (sign-off, run 117, 2a91c32)
     - 22 cycles for N = 1 (bound 23), spread 0 (sign-off, run 127, 34fd6cb)
   * - one bit per bus every 12-cycle frame
     - 12 cycles per frame (run 112, a229157)
     - 12 cycles per frame (sign-off, run 117, 2a91c32)
     - 12 cycles per frame (sign-off, run 127, 34fd6cb)
   * - about 31,500 cells plus eight SRAMs (final: about 8% more logic)
     - 31,695 cells with the eight SRAMs in Yosys's count (`build/synth/stat.rpt`), 445,291 um2 of standard cells; sign-off's size check counts 31,687 without the SRAMs (run 112)
     - 33,131 cells in Yosys's count, 479,545 um2, +7.7% of area; sign-off's size check counts 33,123 (run 116)
     - 34,418 cells with the SRAMs in Yosys's count, 884,042 um2 (Sklansky carry networks and the ramp change); sign-off's size check counts 34,410 without them (run 127, 34fd6cb)
   * - coverage 90% of lines and branches
     - 99.4% of lines, 98.9% of branches (run 112, a229157)
     - 99.5% of lines, 99.0% of branches (sign-off, run 117, 2a91c32)
     - 99.5% of lines, 99.0% of branches (sign-off, run 127, 34fd6cb)
   * - mutants 26 of 30 and 14 of 20
     - 29 of 30, 19 of 20 with the probe bench (run 112, a229157)
     - 29 of 30, 19 of 20 with the probe bench (sign-off, run 117, 2a91c32)
     - 29 of 30, 19 of 20 with the probe bench (sign-off, run 127, 34fd6cb)
   * - setup at 7.3814 ns, slow corner, 5% OCV, 0.2 ns uncertainty
     - +0.169 ns (reset crossing), +0.393 ns register to register (run 112, a229157)
     - +0.296 ns (mixer), reset crossing +2.28 ns against the final's corrected bound (sign-off, run 117, 2a91c32)
     - at 6.7816 ns: +0.062 ns (SRAM 7 read register) (sign-off, run 127, 34fd6cb)
   * - hold at every corner, 50 ps uncertainty
     - +0.061 ns (run 112, a229157)
     - +0.008 ns (SRAM 4 write enable, fast corner; sign-off, run 117, 2a91c32)
     - +0.053 ns (SRAM 4 input, fast corner) (sign-off, run 127, 34fd6cb)
   * - transition at most 0.75 ns (our SDC), Liberty's limits, fanout 8
     - 0 pins over, worst 0.702 ns (run 112, a229157)
     - 0 pins over, worst 0.681 ns (sign-off, run 117, 2a91c32)
     - 0 pins over, worst 0.653 ns (sign-off, run 127, 34fd6cb)
   * - clock pins at most 150 ps at typical, port registers near the mean arrival
     - worst 76.2 ps, port skew 0.258 ns (run 112, a229157)
     - worst 82.2 ps, port skew 0.408 ns (sign-off, run 117, 2a91c32)
     - worst 78.9 ps, port skew 0.282 ns (sign-off, run 127, 34fd6cb)
   * - outline 1.6:1, routed utilization 51% (final: near 55%, at most 56%)
     - 51.8%, 613,714 um2 of cells (run 112)
     - 54.96%, 651,016 um2 of cells (`scripts/utilization.tcl` and sign-off goal, run 117, 2a91c32)
     - 55.66%, 659,255 um2 of cells (`scripts/utilization.tcl` and sign-off goal, run 127, 34fd6cb)
   * - routing clean, antennas
     - 0 violations, opens or shorts, 0 antenna nets, 1,927,144 um of wire (run 112, a229157)
     - 0 violations, opens or shorts, 0 antenna nets, 2,074,287 um of wire (sign-off, run 117, 2a91c32)
     - 0 violations, opens or shorts, 0 antenna nets, 2,094,099 um of wire (sign-off, run 127, 34fd6cb)
   * - static IR drop within 3% per rail, fed at the chip's TopMetal2 crossings
     - worst rail 0.081% (0.975 mV) with 105 feed points per net (run 112, a229157)
     - worst rail 0.103% (1.23 mV), the base's feed points (sign-off, run 117, 2a91c32)
     - worst rail 0.120% (1.44 mV), the base's feed points (sign-off, run 127, 34fd6cb)
   * - power in the bench workload (no target)
     - 32.8 mW (run 112, a229157)
     - 35.5 mW (sign-off, run 117, 2a91c32)
     - 36.4 mW (sign-off, run 127, 34fd6cb)
   * - DRC and LVS clean
     - DRC 0 markers over 862 rules, LVS clean; density rules not run and SRAM insides not checked (notes of the tool) (run 112, a229157)
     - DRC 0 markers over 862 rules, LVS clean; the same notes (sign-off, run 117, 2a91c32)
     - DRC 0 markers over 862 rules, LVS clean; the same notes (sign-off, run 127, 34fd6cb)
   * - die, pins and SRAM placement identical in both revisions
     - frozen check (`make check-frozen`)
     - frozen check passes: die, 72 pins and 8 SRAMs identical; sign-off's frozen check passes (run 117, 2a91c32)
     - frozen check passes against the base: die, 72 pins and 8 SRAMs identical; sign-off's frozen check passes (sign-off, run 127, 34fd6cb)

Revision 2 of the final revision (`hapuku_dsp_final_r2`, 7.3814 ns) and of the
grade (`hapuku_dsp_48k_r2`, 6.7816 ns) has every target of the revision it
changes. The figures are from the whole `signoff run --record` on the ECO
layouts of runs 133 and 134 (run 135, commit f36e76f).

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Final revision 2
     - Grade revision 2 (6.7816 ns)
   * - function: bench passes, bit-exact against the reference model
     - 12 of 12 runs on the patched copy, among them `ramp_status`, plus the probe bench
     - 12 of 12 runs at 6.7816 ns with the grade's cases, plus the probe bench
   * - latency, throughput
     - 22 cycles (bound 23), spread 0, 12 cycles per frame
     - 22 cycles (bound 23), spread 0, 12 cycles per frame
   * - cells
     - 33,307 in sign-off's size check of the patched RTL's netlist (no SRAMs)
     - 34,058 in sign-off's size check (no SRAMs)
   * - coverage 90% of lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0%
   * - mutants 26 of 30 and 14 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - equivalence of the layout with the patched RTL
     - pass; 106 of 14,621 points rest on random cycles
     - pass; the same note
   * - setup, slow corner
     - +0.291 ns (mixer)
     - +0.0615 ns (SRAM 7 read register)
   * - hold at every corner
     - +0.058 ns (command register to a coefficient shadow register, fast corner); SRAM 4's write enable +0.085 ns
     - +0.053 ns (SRAM 4 input, fast corner)
   * - transition, fanout, clock pins
     - 0 pins over, worst 0.681 ns; port skew 0.407 ns; clock pins 82.2 ps
     - 0 pins over, worst 0.653 ns; port skew 0.282 ns; clock pins 78.9 ps
   * - routed utilization at most 56%
     - 54.99% (`scripts/utilization.tcl` and sign-off goal)
     - 55.68%
   * - the ECO: no released cell moved, cells added within the derived bound
     - 18 added (bound 22), 0 removed, resized or moved; 56 nets rerouted
     - 12 added (bound 18), 0 removed, resized or moved; 53 nets rerouted
   * - routing clean, antennas, IR drop, power
     - 0 violations, 0 antenna nets; worst rail 0.103%; 35.5 mW
     - 0 violations, 0 antenna nets; worst rail 0.120%; 36.4 mW
   * - DRC and LVS clean
     - 0 markers over 862 rules, LVS clean
     - 0 markers over 862 rules, LVS clean
   * - outline, pins, pin order, SRAMs, clock tree
     - sign-off's frozen check against the released final revision passes (the two new flops listed for the clock tree); the project's frozen check against the base passes
     - the same against the released grade, and against the base

What is closed and what is open
-------------------------------

Closed for the base revision: the specification, interface and review tables;
the reference model; the full-size RTL with its testbench, probe bench, coverage
and mutants in CI; constraints for both modes; the flow from synthesis to GDS with
content-based rebuilds, including the routed ECO; scan in eight chains; clock
trees; the own checks (floorplan and scan targets, SRAM spacing, four-state reset
check, scan shift through all eight chains, utilization, clock skew), each seen to
fail on a bad input; the hand-off views (`make views`, committed under `views/base`
and checked by sign-off's `rebuilt`); the pin order table (`doc/pin_order.csv`);
the integration notes (`doc/integration.rst`); the frozen check of outline, pins
and SRAMs between the revisions, seen to fail on a moved SRAM, swapped pins and a
missing database.

Run 112 closed the two misses of run 110. The 42 slow pins came from Metal5 nets
that the estimates read at half their capacitance, so the layer values are now
fitted to extraction (`flow/rc.tcl`, run 111). The slow clock pins came from
registers left on trunk nets and from a leaf net that the router detoured around
an SRAM, so the tree stage gives trunk registers their own leaf buffers and the ECO
buffers every register with a slow clock edge on the extracted routes (run 112).

Closed for the final revision (run 117): the crossfade drop as a patch in `eco/`,
applied to a copy by make; its own flow entry from the base's grid database
(`make final`), with five settings of its own (`flow/final.mk`: a placement
density of 0.76, a soft blockage in strip A's lower channel, shared tie cells, at
most two clock gates on a leaf of the top tree, a clock port buffer and trimmed
delay chains) and the routed ECO's twin for a clock buffer over the fanout limit
(runs 114 to 116); its sign-off configuration with the frozen outline, ports, pins
and pin order, its goals, the ramp runs and the probe bench; its views under
`views/final`; SIGNOFF PASS with every own check and the frozen check passing.
`make -j2 signoff` from an empty build folder rebuilt both revisions exactly in 1
hour 45 minutes on this machine ("Run 117" in `runs/`).

Closed for the 48 kHz-family speed grade (runs 119 to 127): its locked limits at
6.7816 ns; its own flow entry from the base's grid database (`make grade`,
`flow/48k.mk`), settings (`flow/48k_settings.mk`, `flow/48k_eco.mk`) and patch
(`eco/48k.patch`: the case generator's clk period and the crossfade ramp's
parallel steps, DR15); functional constraints that take the reset crossing's
bound from `mean_clock_arrival`; a planned reset tree, Sklansky carry networks,
the repair's buffer chains taken out, SRAM input hold cells and clock gate output
buffers in the routed ECO; its views under `views/48k`; the specification's
section on the grade with its timing budget and reset table; SIGNOFF PASS in a
whole `--record` run with every own check and the frozen check passing (run 127);
Release 1.1, in which `make -j2 signoff` rebuilt all three from a clean checkout
and signed them off (run 131, commit ad300e8). The trial placement, the classes of failing paths and what each change gained are
in runs 119 to 127.

Closed for revision 2 (runs 133 to 135): the status bit's RTL, model, bench
run (`ramp_status`), cases and documents in `eco/ramp_status.patch` and `doc/`,
each new check seen to fail on a mutated RTL (`doc/verification.rst`); the ECO as
a scripted stage on each released routed database (`make final-r2`, `make
grade-r2`), which finds the changed registers and the nets to tap by simulation
of the released and patched netlists, adds ten gates and flops, ties the `INFO`
term of bit 4 off, places the new cells in free sites with every released cell
locked, and routes again only the changed nets; the final revision 2's hold
mended to +0.058 ns; both configurations SIGNOFF PASS in whole `--record` runs
with every project check and the frozen check against the base passing; their
views under `views/final_r2` and `views/48k_r2`. Release 1.2 (runs 138 and 139,
commit 6ca98f7): a clean `make -j2 signoff` rebuilt all five and ended SIGNOFF
PASS for each, the released three byte for byte as in run 131, and `signoff run
--release` on both revisions 2 ended SIGNOFF PASS. Run 136, an earlier clean
make, was cut off by the machine's shutdown and gives no base verdict or run
time.

Open:

- The revisions 2 rest on simulation where no check proves them: the ECO's own
  net queries and next-state comparison use 16,384 weighted random patterns
  (sign-off's equivalence check proves the finished layouts), and an earlier
  pattern set of 4,096 let a wrong place for the bit 5 term through, which the
  workload on the final netlist caught (run 133).
- The ECO stage has no sweep of dead gates. This patch leaves none (the
  released and revision 2 databases hold the same cells without a load, run
  133), but a patch that did would need one.
- In the `ramp_status` run, a fault of `RAMP` at an edge other than E13 heals
  within the frame once locked, so such faults are caught only by the requests
  that the run makes before lock; and no read can follow a write by fewer than
  three frames over the ring (`doc/verification.rst`).
- The grade's setup margin is thin, +0.062 ns at the slow corner on SRAM 7's read
  registers (clock to data out 5.19 ns in a 6.78 ns cycle), and its free-core
  utilization is 55.66% against 56%.
- Sign-off's equivalence check of the grade notes that 106 of 14,615 compare points
  (requantizer states) rest on 20,000 random cycles rather than a full proof.
- In the release runs, which count mutants by the design's own bench alone, the
  grade catches 18 of 20 control mutants (numbers 94 and 96 survive) and 29 of 30
  of all (number 31), as the final revision did in Release 1.0 (runs 118, 130 and
  132); the probe bench catches number 94 in the whole runs.
- The final revision's functional constraints add `constraints/final/reset_bound.sdc`,
  which counts the reference register's clock latency into the `rst_n` reset
  crossing's bound, so that 3 ns are left on chip as the constraint states. The base
  keeps the tighter bound that it was signed off with (+0.169 ns), and the flow of
  both revisions still works to that tighter bound.
- The sign-off DRC did not run the density rules (its own note), and the layout has
  filler cells but no metal or active fill; fill is left to the chip
  (`doc/integration.rst`).
- Two mutants survive in sign-off's count on both revisions (29 of 30, 19 of 20):
  "active SHIFT not reset" and "result status copied in every cycle". The probe
  bench catches both on the base's RTL, but sign-off's mutant check simulates a
  flat netlist in which the probes cannot attach (`doc/verification.rst`). On the
  final revision's RTL the two mutants were not applied by hand.
- The IR feed points assume chip TopMetal2 rails every 201.6 um per net; the chip
  must feed the block at least that densely (specification, Power).
- The final revision's hold margin is thin: +0.008 ns at the fast corner on SRAM
  4's write enable, beyond the 50 ps hold uncertainty that the specification sets
  and that the slack already counts (run 117). Run 120 explains it (the register's
  and the SRAM's clock branches share only the root, and the extraction reads them
  0.07 and 0.02 ns earlier than the ECO's estimate); the grade's ECO adds delay at
  SRAM inputs below 0.15 ns and ends at +0.053 ns. The final revision is released
  as it is; its revision 2 puts a delay cell at that pin (+0.085 ns) and ends at
  +0.058 ns (run 135).
- Two mutants survive on the grade as on the final revision (29 of 30, 19 of 20),
  for the same reason.

The `rtl` check passes with the table bank's stem selects and the mute history
listed as retimed: synthesis merges five stem selects into equal mixer registers
and keeps two mute bits inverted under other names.

Release 1.0
-----------

Release 1.0 is the two layouts that commit 2a91c32's flow inputs and
configurations build; the commits after it change only documents and run
records. `signoff run --release` on the layouts of run 117 ("Run 118" in `runs/`):

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
   * - base (`signoff/hapuku_dsp.toml`)
     - SIGNOFF PASS: 31 passed; not applicable: frozen, levels, faults
   * - final, crossfades (`signoff/hapuku_dsp_final.toml`)
     - SIGNOFF PASS: 33 passed; not applicable: levels

Open items at the release, none of them a failed check: the release DRC ran the
kit's main deck (590 rules) and not its extra rules, which the tool leaves out of a
release of over 10,000 cells (they ran in run 117: 862 rules, 0 markers); density
and fill are left to the chip; two mutants survive on each revision in the
sign-off's count; the final revision's hold margin is +0.008 ns; the base's
`rst_n` crossing bound is tighter than the final's; the chip must feed the grid at
the assumed TopMetal2 crossings. Each is described under "What is closed and
what is open".

Release 1.1
-----------

Release 1.1 adds the 48 kHz-family speed grade (the final revision at 147.456 MHz,
6.7816 ns, in the base's slot) to the two layouts of Release 1.0, which it
leaves unchanged. It is the three layouts that commit ad300e8's flow inputs and
configurations build; the commits after it change only documents and run
records.

.. list-table::
   :header-rows: 1

   * - design
     - verdict
   * - all three, `make -j2 -k signoff` from a fresh clone of ad300e8 with an empty build folder, nothing else running (run 131)
     - base SIGNOFF PASS (31 passed; not applicable: frozen, levels, faults), final SIGNOFF PASS (33 passed; not applicable: levels), grade SIGNOFF PASS (33 passed; not applicable: levels); every project check and both frozen checks pass; base and final databases byte-identical to run 117's, the grade's clock tree to final databases to run 127's; 2 hours 2 minutes 1 second, exit 0
   * - speed grade (`signoff/hapuku_dsp_48k.toml`), `signoff run --release` on run 131's layout at ad300e8 (run 132)
     - SIGNOFF PASS: 33 passed; not applicable: levels; the record check holds every recorded figure; release DRC ran the kit's main deck only; mutants by the own bench alone 29 of 30 and 18 of 20
   * - speed grade, whole `--record` run on run 127's layout, commit 34fd6cb (run 127)
     - SIGNOFF PASS: 32 passed; not applicable: levels, record; wrote the grade's rows of `runs/signoff.csv`
   * - speed grade, `signoff run --release` on run 127's layout, commit 07fe874 (run 130)
     - SIGNOFF PASS: 33 passed; not applicable: levels

Earlier rebuilds: run 128 (e16b1c7, base and final, 83 minutes) and run 129
(fe9dc72, all three beside other runs, 148 minutes; the grade failed there, at a
commit before run 127's ECO settings).

Open items at Release 1.1, none of them a failed check: the grade's setup margin
is +0.062 ns and its utilization 55.66% of 56%; the equivalence check leaves 106
of 14,615 compare points to random simulation; the release DRC ran the main deck
only; density and fill are left to the chip; mutants survive as listed; the final
revision's hold margin is +0.008 ns. Each is described under "What is closed and
what is open".

Release 1.2
-----------

Release 1.2 adds revision 2 of the final revision and of the grade, each the
crossfade status bit (`STATUS` bit 5, `RAMP`) and `INFO` at 0x21 as a functional
ECO on its released routed database. The base, the final revision and the grade
stay as released. **Release 1.2 is made at commit 6ca98f7**, whose flow inputs
and configurations are those of commit 091de3d; the commits between change only
documents and run records.

.. list-table::
   :header-rows: 1

   * - design
     - verdict
   * - all five, `make -j2 -k signoff` from a fresh clone of 6ca98f7 with an empty build folder, on a newly laid machine, nothing else running (run 138)
     - base SIGNOFF PASS (30 passed; not applicable: lock, frozen, levels, faults), final SIGNOFF PASS, grade SIGNOFF PASS, final revision 2 SIGNOFF PASS, grade revision 2 SIGNOFF PASS (32 passed each; not applicable: lock, levels); the lock check does not apply in a clone that lies away from the lock's source, and `signoff lock` in the working checkout at 6ca98f7 ended LOCK PASS; every project check and the four frozen checks pass; the base's, final revision's and grade's databases byte-identical to run 131's at every stage; revisions 2: 18 and 12 cells added, 0 removed, 0 moved, 0 resized; 2 hours 21 minutes 53 seconds, exit 0
   * - final revision 2 (`signoff/hapuku_dsp_final_r2.toml`), `signoff run --release` at 6ca98f7 on run 138's layout (run 139)
     - SIGNOFF PASS: 33 passed; not applicable: levels; the record check holds every recorded figure; release DRC ran the kit's main deck only; mutants by the own bench alone 29 of 30 and 18 of 20
   * - grade revision 2 (`signoff/hapuku_dsp_48k_r2.toml`), `signoff run --release` at 6ca98f7 on run 138's layout (run 139)
     - SIGNOFF PASS: 33 passed; not applicable: levels; the same notes
   * - both revisions 2, `signoff run --release` at 848440b on the layouts of runs 133 and 134 (run 137)
     - SIGNOFF PASS: 33 passed each; the same notes
   * - both revisions 2, whole `--record` runs at f36e76f (run 135)
     - SIGNOFF PASS: 32 passed each; not applicable: levels, record
   * - all five, `make -j2 -k signoff` from a fresh clone of f36e76f (run 136)
     - cut off when the machine was shut down, before the base's sign-off ended: the other four had ended SIGNOFF PASS (33 passed each); its log and build folder were lost, so it gives no run time and no verdict for the base

Open items at Release 1.2, none of them a failed check: the revisions 2 rest on
weighted random simulation for the ECO's own net queries (sign-off's equivalence
check proves the layouts); the ECO stage has no sweep step; the grade's setup
margin stays +0.0615 ns and its utilization 55.68% of 56%; the equivalence check
leaves 106 of 14,621 compare points to random simulation; the release DRC ran the
main deck only; density and fill are left to the chip; mutants 31, 94 and 96
survive in the release count. Each is described under "What is closed and what
is open".

CI run times
------------

On a clean clone with an empty HOME it took 4 minutes 58
seconds at commit 6ca98f7 on a newly laid machine with nothing else running, 8 minutes 12 seconds at commit 091de3d beside run 136's sign-off make, 6 minutes 21 seconds at commit fc2d4e8 with nothing else running, and 5 minutes 43 seconds at
commit 07fe874 and 9 minutes 8 seconds at fe9dc72 with other runs beside it (9 minutes 45 seconds at f17acc0, before the grade).

README sections at commit 7bcc2a7
---------------------------------

The Release 1.2 verdicts and the Release 1.3 work as the README stated them at
commit 7bcc2a7, before the layouts were made again for the mends of DR28 and DR29::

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
