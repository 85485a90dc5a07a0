Hapuku-DSP integration
======================

Hapuku-DSP is a flat hard block of 1609.92 x 1016.82 um on IHP SG13G2, with its core
of 1589.76 x 994.14 um placed 10.08 um in from the west and east edges and 11.34 um
in from the south and north edges. It uses Metal1 to Metal5 for signals and TopMetal1
for its supply straps, and leaves TopMetal2 to the chip. Unless a row says otherwise, the
figures come from the base revision's run 112 and its whole sign-off run (commit
a229157), which ends SIGNOFF PASS. Figures marked *estimate* come from the typical
corner alone or from an abstract model. The views under ``views/`` are of run 146,
the layouts of the RTL that mends DR28 to DR30; the figures of run 112 in this
document have not been measured again on them (their sign-off figures are in the
README and the record of run 146).

What the chip gets
------------------

``make views`` builds the hand-off views of both revisions and of the 48 kHz-family
speed grade from their routed databases. The LEF, Liberty and SDC files are committed
under ``views/base``, ``views/final`` and ``views/48k``. The sign-off checks that they equal
the ones just built. The GDS, netlists and SPEF are only built, into ``views/base``,
``views/final`` and ``views/48k`` of the build folder.

=================== ================================== ====================================================
View                File                               Contents
=================== ================================== ====================================================
layout              ``hapuku_dsp.gds``                 the routed block with filler cells, no metal fill
abstract            ``hapuku_dsp.lef``                 pins, and obstructions over the whole block on
                                                       Metal1 to TopMetal1
timing models       ``hapuku_dsp_slow.lib``,           functional mode, one corner each (table below)
                    ``hapuku_dsp_typical.lib``,
                    ``hapuku_dsp_fast.lib``
netlists            ``hapuku_dsp.v``,                  the final netlist, without and with supply pins
                    ``hapuku_dsp.power.v``
parasitics          ``hapuku_dsp_slow.spef``,          our extraction of the routed block, one per corner
                    ``hapuku_dsp_typical.spef``,
                    ``hapuku_dsp_fast.spef``
constraints         ``hapuku_dsp_func.sdc``,           the block's own constraints per mode, written out
                    ``hapuku_dsp_shift.sdc``           standalone
pin order           ``doc/pin_order.csv``              every pin with its edge, layer and position, in
                                                       order along each edge (one table for both
                                                       revisions)
=================== ================================== ====================================================

=========== =================================== ===================================== ===================
Corner      Standard cells                      SRAMs                                 Parasitics
=========== =================================== ===================================== ===================
slow        ``slow_1p08V_125C``                 ``slow_1p08V_125C``                   nominal x 1.12 (C)
typical     ``typ_1p20V_25C``                   ``typ_1p20V_25C``                     nominal
fast        ``fast_1p32V_m40C``                 ``fast_1p32V_m55C``                   nominal x 0.88 (C)
=========== =================================== ===================================== ===================

The timing models hold the functional mode only, with ``scan_en`` and ``scan_mode``
low, so they have no arcs on the scan ports and ``scan_out`` is constant. Each model is
written in a session with its own corner loaded, from the functional SDC without its
``set_driving_cell`` commands, because the model would otherwise count our assumed
driver of ``clk`` into every arc. Our derates and clock uncertainty do not enter the
models (a typical model written without them came out identical), so the chip applies
its own. The SDC files give the port budgets against a named register clock pin of the
netlist (``-reference_pin``), so they serve a flat analysis with the netlist and SPEF,
not the models.

Pins
----

Eleven inputs are on the west edge on Metal3 (``clk``, ``rst_n``, ``stem_strobe`` and
the eight stems), below the SRAM strips, at a pitch of 4.2 um. The three master outputs
are on the east edge on Metal3, and the 56 ring and scan pins on the south edge on
Metal2, in groups at a pitch of 4.32 um. The north edge has no pins. Every signal pin is
0.72 um deep and 0.2 um wide. The pin order table lists them with their centres, and
the two supply pins as 21 TopMetal1 straps each.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The SRAMs' VDD! and
VDDARRAY! are joined to VDD inside the block. The supply pins are TopMetal1 straps,
4 um wide, that run from south to north over the whole core at a pitch of 75.6 um per
net, VSS and VDD alternating 37.8 um apart.

The chip must feed the block from TopMetal2 rails that run west to east across it, VDD
and VSS alternating, with a via stack onto every strap of the same net that a rail
crosses. Our IR analysis assumes one rail per net every 201.6 um, which gives each net
105 feed points (5 rails by 21 straps). Rails that are denser are fine, sparser ones
are not. In block coordinates (origin at the die's lower left corner):

======= =================================== ===================================== ============
Net     Strap centres, x (um)               Rail centres, y (um)                  Feed points
======= =================================== ===================================== ============
VDD     61.48 + 75.6 k, k = 0 to 20         61.74 + 201.6 j, j = 0 to 4           105
VSS     23.68 + 75.6 k, k = 0 to 20         162.54 + 201.6 j, j = 0 to 4          105
======= =================================== ===================================== ============

The specification allows a static drop of 3% of the supply on each rail. With ideal
supplies at the 105 points, the sign-off of run 112 measured the block's own share at:

=========================== ======================== ===================================
Figure                      Value                    Note
=========================== ======================== ===================================
power, bench workload       32.8 mW (27 mA at 1.2 V) *estimate*, typical corner only, no
                                                     glitch power
static drop on VDD          0.055% (0.654 mV)        *estimate*, at the power above
static drop on VSS          0.081% (0.975 mV)        *estimate*, at the power above
=========================== ======================== ===================================

So nearly all of the 3% is left to the chip's grid from the pads to the feed points.
TopMetal2 is free over the whole block for those rails, and for the chip's own routing
between them.

Fill and density
----------------

Every free site of the rows holds a filler cell, but the layout has no metal or active
fill. The sign-off DRC of run 112 ran 862 rules of the kit's deck with no marker,
without the density rules and with the SRAMs as black boxes, so density over the block
has not been checked. The chip must add fill over the block and check density on the
assembled layout.

Clocks
------

Both clocks enter on their own pins, ``clk`` (135.4752 MHz, 7.3814 ns) on the west edge
and ``ring_clk`` (25 MHz, 40 ns) on the south edge, and are asynchronous to each other.
Each has its own tree inside the block. The insertion delay from the pin to the register
clock pins, in the functional mode, as the sign-off's timing of run 112 reads it:

========== ======= ========== ========== ========== ============
Clock      Corner  Earliest   Mean       Latest     Spread
                   (ns)       (ns)       (ns)       (ns)
========== ======= ========== ========== ========== ============
clk        slow    2.002      2.165      2.423      0.421
clk        typical 1.240      1.337      1.512      0.271
clk        fast    0.798      0.875      1.002      0.204
ring_clk   slow    0.609      0.628      0.640      0.031
ring_clk   typical 0.377      0.390      0.398      0.020
ring_clk   fast    0.243      0.252      0.259      0.016
========== ======= ========== ========== ========== ============

The registers behind the ports lie within 0.128 ns of the mean at the slow corner
(``clk``, 23 registers) and within 0.019 ns (``ring_clk``, 246 registers). The
chip should balance its tree to ``clk`` as if the pin were a sink with the mean delay
above. The models give the pin capacitance as 0.25 pF for ``clk`` and 0.056 pF for
``ring_clk`` (*estimate*, typical model).

Port budgets
------------

Every budget counts from the mean clock arrival at our registers, not from the clock
pin. An input delay of 2.6 ns on ``stem_bit`` means that the stem may arrive at our pin
2.6 ns after the ``clk`` edge reaches the mean of our registers. At the slow corner
that is 2.165 + 2.6 = 4.765 ns after the edge at our ``clk`` pin. If the chip clocks its
launching registers at that same mean, its clock-to-output and wire must fit in 2.6 ns.
The minimum delays are zero, so data must not change before that edge.

================================================ ====== ========= ============== ============== ========
Ports                                            Edge   Clock     Input (ns)     Output (ns)    Load
                                                                  max / min      max / min      (fF)
================================================ ====== ========= ============== ============== ========
``stem_bit[7:0]``, ``stem_strobe``, ``rst_n``    west   clk       2.6 / 0.0
``master_bit[1:0]``, ``master_strobe``           east   clk                      3.3 / 0.0      20
``ring_in_*``, ``ring_rst_n``                    south  ring_clk  18.0 / 0.0
``ring_out_*``                                   south  ring_clk                 18.0 / 0.0     10
``scan_en``, ``scan_mode``, ``scan_in[6:0]``     south  clk       18.0 / 0.0
``scan_out[6:0]``                                south  clk                      18.0 / 0.0     10
``scan_in[7]``                                   south  ring_clk  18.0 / 0.0
``scan_out[7]``                                  south  ring_clk                 18.0 / 0.0     10
================================================ ====== ========= ============== ============== ========

Our constraints assume a ``sg13g2_buf_4`` driving every input. In the functional mode
the setup of ``scan_in[6:0]`` is not timed, since the scan data pins are not selected
while ``scan_en`` is low.

Scan and test
-------------

The block has full scan in eight chains, each inside one clock domain. Chains 0 to 6
hold the core registers and chain 7 the ring-side registers. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``.

====== ========== ======= ==================================
Chain  Clock      Flops   Last flop
====== ========== ======= ==================================
0      clk        520     ``fir.read_data[0]``
1      clk        520     ``mixer.lane[0].extended_product[4]``
2      clk        521     ``mixer.lane[1].accumulator[4]``
3      clk        520     ``fir.read_data[128]``
4      clk        521     ``mixer.lane[0].extended_product[10]``
5      clk        520     ``mixer.lane[0].accumulator[11]``
6      clk        521     ``mixer.lane[0].extended_product[24]``
7      ring_clk   252     ``bridge.entries[0][38]``
====== ========== ======= ==================================

The lengths were traced by the floorplan check on run 112's placed database, which is
run 111's placement, and the scan shift test passes 96 bits through every chain. In test
mode ``scan_mode`` is high, which passes both resets straight through their
synchronizers, and ``scan_en`` selects the scan inputs of every flop and opens every
clock gate. The shift mode is timed with both clocks at 40 ns. Chains 0 to 6 shift on
``clk`` and chain 7 on ``ring_clk``, so the tester must pulse both. Both resets must be
held inactive during shift and capture.

Each ``scan_out`` is the AND of its last flop and ``scan_en``, so it is low whenever
``scan_en`` is low, and the chip can leave the scan outputs connected in normal
operation. ``scan_en`` and ``scan_mode`` must be held low in the functional mode.

The SRAMs are not in the chains and their own test pins are tied inside the block:
``A_DLY`` high, ``A_BM`` to all ones, and every BIST input low. ``A_MEN`` is forced
low while ``scan_en`` is high, so the SRAMs stay idle during scan. The SRAMs can
be tested only over the register ring, by writing and reading the ``TABLE`` words while
the block is muted.

Resets and the register ring
----------------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are asynchronous and
active low. Each one asserts at once and is released through a two-flop synchronizer in
its own domain, so its clock must run for the release to take effect. The FIFO between
the two sides is cleared by either reset. The SDC times each release like an input of
its domain (``rst_n`` against ``clk``, ``ring_rst_n`` against ``ring_clk``, as in the
budget table). A release that misses its budget is still taken cleanly by the
synchronizer, one cycle later at most.

After a core reset the block is muted, its frame timer waits for the first
``stem_strobe``, and the SRAM tables are undefined. They must be loaded again over the
ring before the block is unmuted. A ring reset leaves the core running on its current
settings. The full rules, including what happens to a packet in flight, are in
"Hapuku-DSP interface", section Resets.

The register ring carries packets of ten 16-bit words on ``ring_clk``. Every word that
enters on ``ring_in_*`` leaves on ``ring_out_*`` one ``ring_clk`` cycle later, changed
only in the words that carry read data and the status, so the block sits in the chip's
ring like any other station. The words of a packet must come on consecutive cycles.
Packets, status codes and registers are given in "Hapuku-DSP interface", sections
Register ring and Register map.

The two revisions
-----------------

The final revision is the base with the crossfade drop, and it is built from the base's
floorplan and power grid. The frozen check compares the two routed databases and fails
if the die, any pin (name, layer, shape and position) or any SRAM (instance, location
and orientation) differs, so one floorplan slot and one pin order serve both.

==================================== ============================ ==============================================
Item                                 Base                         Final
==================================== ============================ ==============================================
function                             as in the interface document adds ``XFADE_TARGET`` (0x820 + 2s+b) and
                                                                  ``XFADE_STEP`` (0x830 + 2s+b), which the base
                                                                  refuses with reason 4
``INFO``                             0x01                         0x11
latency                              22 cycles                    22 cycles
outline, pins, SRAMs, supply straps  as above                     taken from the base's grid database, and
                                                                  the frozen check passes on the routed
                                                                  databases (run 146)
utilization                          51.34% (run 146)             54.87% (run 146)
reset crossing bound                 2.6 + 3 ns from the port's   the same
                                     arrival plus the mean clk
                                     arrival, so 3 ns on chip
                                     (``constraints/final``)
sign-off                             run 146, SIGNOFF PASS        run 146, SIGNOFF PASS (flow of commit ac5cde1)
                                     (flow of commit ac5cde1)
views                                ``views/base``               ``views/final``
==================================== ============================ ==============================================

The crossfade registers and the ramp law are given in "Crossfades". The registers of the
base keep their addresses and behaviour in the final revision.

The speed grade
---------------

The 48 kHz-family speed grade is the final revision at 147.456 MHz (``clk`` period
6.7816 ns), for consoles that run both sample-rate families from one core. It fits the
same slot: the frozen check compares its routed database with the base's, and its
views sit under ``views/48k``. Its function, registers, latency (22 cycles) and port
budgets are the final revision's, and every other target is the specification's. Its
RTL differs from the final revision's in the crossfade ramp's adders only, which form
both steps beside the compare (design review DR15), and the chip needs nothing else
for it. The chip's own timing should start from ``views/48k/hapuku_dsp_func.sdc``,
whose clock has the grade's period. Sign-off of run 127 (commit 34fd6cb) passed with
+0.062 ns of setup (the read register of SRAM 7) and +0.053 ns of hold (an input of
SRAM 4 at the fast corner), at 55.66% of the free core.
It is part of Release 1.1 (commit ad300e8), in which ``make -j2 signoff`` rebuilt it
from a clean checkout to the same layout and signed it off again with the base and
the final revision (run 131). Its layout of the mended RTL (run 146) is not signed
off: one net breaks the antenna rule (ratio 262 against 200) and the routed
utilization is 56.26% against 56% (SIGNOFF FAIL on antenna). Its timing passes. The
views under ``views/48k`` and ``views/48k_r2`` are of that layout.

Revision 2
----------

Revision 2 of the final revision (``hapuku_dsp_final_r2``) and of the speed grade
(``hapuku_dsp_48k_r2``) adds the crossfade status bit, ``RAMP`` in bit 5 of
``STATUS``, and ``INFO`` reads 0x21. It is a functional ECO on each one's released
routed database, so nothing changes at the pins: outline, pins, pin order, SRAM
placement and power grid are those of the released layout, no released cell has
moved, and the frozen check against the base passes. The chip takes the new
revision's views from ``views/final_r2`` or ``views/48k_r2``, and
``doc/pin_order.csv`` serves both, since sign-off's frozen check holds their pins
and pin order to the released ones. Their LEF is the
released one's, and their Liberty models carry the timing of the changed layout,
which moves the port timing by a few picoseconds at most, since the new cells sit
inside the block behind the command register. The host software reads ``INFO``
to tell the revisions apart (0x11 for revision 1, 0x21 for revision 2) and may
poll ``STATUS`` bit 5 instead of the 32 gain and target registers. "Crossfades",
section Ramp status (revision 2), gives the bit's timing.

The two new flops are scan flops on chains 1 and 2, which then hold 593 flops each,
so a tester's patterns for revision 2 need the new chain order:

================ ========================================== ==========================================
Revision         Chain 1: ``ramp_active`` after             Chain 2: ``ramp_unreached`` after
================ ========================================== ==========================================
final revision 2 ``gain_bank[5].gain_word[0].step_word[5]`` ``ramp[1].target_value[16]``
grade revision 2 ``ramp[1].target_falling``                 ``ramp[1].candidate[18]``
================ ========================================== ==========================================

Every other chain, and the order of every other flop, is the released one.

Open items
----------

The whole sign-off run on run 112 closed the base revision's misses of run 110. No pin
is over our own 0.75 ns transition limit at the slow corner (worst 0.702 ns), and the
worst register clock pin has 76.2 ps of slew at the typical corner against 150 ps. Setup
and hold are met in both modes at every corner in the sign-off's own extraction. Setup
has +0.169 ns on the reset crossing from ``rst_n`` to the ring FIFO's reset synchronizer
and +0.393 ns register to register, and hold has +0.061 ns. These items remain open.

* The flow's own routed report on run 112, with our scaled extraction, reads +0.132 ns
  of setup slack at the slow corner and +0.034 ns of hold at the fast corner, where the
  sign-off's extraction reads +0.169 ns and +0.061 ns. A flat analysis with our slow
  SPEF and ``hapuku_dsp_func.sdc`` was not run on run 112's views. The chip should time
  the block with its own extraction, or take this difference into account.
* Density and fill are not checked, as said above.
* The final revision is signed off inside the base's outline (run 117, SIGNOFF PASS),
  with +0.296 ns of setup and +0.008 ns of hold; the hold margin on SRAM 4's write
  enable at the fast corner is thin, so the chip's own timing of the block should
  look at it first. Its functional SDC bounds the ``rst_n`` reset crossing 2.2 ns
  more loosely than the base's, because it counts the reference register's clock latency, which the
  base's bound takes out of the 3 ns that it means for the chip.
