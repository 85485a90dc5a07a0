Run 145: layouts and sign-off of the RTL of commit b813dfe
==========================================================

``make -j3 -k final-r2 grade-r2 gds`` from the build folder of run 144, started
at 12:57 on 2026-12-23 at commit 6e6fe77 (RTL of b813dfe), every stage from
synthesis. The flow was mended in three steps while the run went on (commits
6bb78f5, 6b736e5 and the one after), and each step reran the stages whose
inputs it changed; the results below are of the last. Sign-off ran as
``make signoff-NAME SIGNOFF_FLAGS=--record`` for each design, with the
finished databases held (``-o``), at the commit named in the README.

What the first layouts of this RTL met
--------------------------------------

========================= ======================================================
Design                    Finding (timing from ``signoff run --only timing``)
========================= ======================================================
base (first placement)    killed at detailed route: its routed utilization would
                          again have been over 52% (run 144: 52.14%). With the
                          tie cells shared as in the other revisions
                          (``TIE_SHARING``, 957 + 616 tie cells before), the
                          placed area fell by 8,782 um2, and the routed
                          utilization is 50.79%.
final revision, ECO       20 router markers: ``tables.ring_wdata[30]``, whose
                          global route ran 20 um into SRAM 3's outline on Metal4,
                          shorted to its supply pins; three marker rounds with
                          boxes closed and a new incremental global route gave
                          the same guides. Sign-off timing: setup +0.208 ns,
                          hold +0.017 ns, electrical FAIL: 19 pins at up to
                          1.27 ns of transition behind two 1x fanout buffers that
                          the ECO's own repair had added (their nets had no
                          global route, so the estimate saw no wire), and two
                          clock buffers at a fanout of 16 (a gated root of 32
                          loads that the ECO had split in two halves).
grade, ECO                38 router markers of the same kind (``net11590`` into
                          SRAM 6). Sign-off timing: setup -0.078 ns, SRAM 5 and
                          6 read paths into ``fir.read_data`` (SRAM clock 0.92 ns
                          after the capturing registers', behind the tree's
                          delay buffers).
final revision 2          planner: no single INFO term at ``answer_data[4]``
                          (as in run 144); after the planner was generalized it
                          tied ``_41433_/B`` (on ``is_info``) to 0.
grade revision 2          tap planner: every ``apply+`` net at the fanout limit
                          of 8 (FLW-0068).
========================= ======================================================

Mends
-----

- Base: ``TIE_SHARING`` exported by the Makefile; its sign-off and timing views
  read ``constraints/final/reset_bound.sdc``, the reset crossing bound with the
  reference register's latency that the final revision and the grade have read
  since Release 1.0 (run 144's recovery miss was against the tighter bound).
- Routed ECO (``flow/eco.tcl``): a clock buffer over the fanout limit gets as many
  twins as groups of at most 8 loads need; new and resized drivers are checked
  on placement estimates after all repairs and sized up where a net is over the
  transition limit (2 in the final revision).
- Markers stage (``flow/markers.tcl``, between the ECO and the final stage, also
  for both revisions 2): the nets that the ECO left with a marker lose their
  wires, every net is routed globally again in a session of its own with Metal4
  closed 1 um inside the SRAM outlines, and the detailed router routes those
  nets on their new guides. The final revision's ``tables.ring_wdata[30]`` then
  routed round SRAM 3 with 0 markers and 0 antenna nets. In the ECO's own
  session a full global route gave the net its old guides again, as the
  incremental one had (the marker rounds there are left as they are).
- Revision 2 planner (``scripts/ramp_eco.py``): the tie that takes INFO's bit 4
  out is searched at every gate input in ``answer_data[4]``'s own fan-in, inputs
  on an ``is_info`` net first; the whole patched netlist is still compared with
  the patched RTL's. Tap planner (``flow/ramp_eco.tcl``): where every candidate
  net is at the fanout limit, the tap buffer takes over the sink with the most
  setup slack. New flops go only on the shortest chains.
- Tried and taken out again: delay buffers removed from the clock branch of an
  SRAM whose read paths missed setup (grade). In its first form the repairs
  read the joined clock nets with no route, and the hold repair put 3.8 ns of
  delay cells ahead of SRAM 5's address pins (sign-off setup -1.057 ns); in its
  second form, closing and reopening the incremental global route to route
  those nets, ``repair_design`` stopped with RSZ-0074. The grade's ECO was run
  again without it.

Results
-------

The base was signed off by ``make -o build/final/hapuku_dsp.odb -o
build/final/hapuku_dsp.gds signoff-base SIGNOFF_FLAGS=--record``. For the other
four, ``make signoff-NAME`` would have remade the base's ECO stage (whose script
had changed only in the SRAM clock trim that the base never ran), so the same own
checks (``make -f flow/checks.mk`` with the settings of ``flow/final.mk``,
``flow/48k.mk`` and ``flow/r2.mk``, then ``check-frozen``) and ``signoff run
CONFIG -D build=build --out build/signoff/NAME --record`` were run by hand on the
finished databases. Every own check passed on all five (scan balance: spread 1 on
each, both revisions 2 with their new flops on the shortest chains).

====================== =========================================================
Design                 Result
====================== =========================================================
base                   SIGNOFF PASS (30 passed; not applicable: frozen, levels,
                       faults, record), setup +0.502 ns, hold +0.066 ns, 31,588
                       cells, 32.0 mW, routed utilization 50.79%
final revision         SIGNOFF PASS (32 passed), setup +0.195 ns, hold +0.016 ns,
                       33,201 cells, 34.7 mW, utilization 54.78%; the markers
                       stage routed tables.ring_wdata[30] round SRAM 3 (0
                       markers, 0 antenna nets)
final revision 2       SIGNOFF PASS (32 passed), setup +0.197 ns, hold +0.054 ns,
                       34.7 mW, utilization 54.81%; 15 new cells, 35 nets routed
                       again, 0 markers; INFO tie at _41433_/B
grade                  SIGNOFF FAIL (30 passed; failed: slack, structure), setup
                       -0.074 ns on SRAM 5's and 6's read paths (29 endpoints),
                       hold +0.078 ns, 34,365 cells, 37.6 mW, utilization 55.85%;
                       structure: place11489.A undriven, a repair buffer that
                       remove_buffers failed to take out (GRT-0703) and left
                       with no signal connections
grade revision 2       SIGNOFF FAIL (30 passed; failed: slack, structure), the
                       grade's two misses on its released database; hold
                       +0.078 ns, 37.7 mW, utilization 55.87%; apply+ tap
                       buffered with answer_pending's D moved behind it
====================== =========================================================

Worst setup path of the grade (sign-off, slow corner, func)::

    tables.tables[5].ram.sram/A_CLK        2.954 (after the clock tree's delay buffers)
    tables.tables[5].ram.sram/A_DOUT[13]   8.440 (5.486 ns access)
    fir.read_data[173]$_DFF_PN0_/D         8.441
    capture clock at the register          8.815 (2.033 ns latency)
    required after uncertainty and setup   8.363    slack -0.078 (first ECO)

After the grade's last ECO the same path reads -0.074 ns.

Open after this run: the grade's SRAM read paths and its dangling buffer (both
in the grade revision 2 too); the earlier items listed in the README.
