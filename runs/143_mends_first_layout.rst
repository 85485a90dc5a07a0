Run 143: first layouts of the mended RTL
========================================

``make -j2 -k final-r2 grade-r2 gds`` from an empty build folder on a new
machine, at commit ab8cfce (the lock-frame and FIFO reset mends, DR28 and DR29),
started at about 07:25 on 2026-12-23. The final revision and the grade reached their
routed ECO in 42 minutes, the base its placement. Two ECO stages stopped, and
the base's sign-off then failed its crossing check, so every layout of this run
was thrown away and made again from commit 131d182 (run 144).

Grade ECO, first stop::

    repair buffers on marked nets taken out: place10426 place10969 wire16259 ...
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 191 GRT-0703

Taking the six buffers out one at a time showed that only wire16259 is refused
by the incremental global route. It now stays, and the others go. The ECO then
ran to its end with 18 router markers, all shorts on Metal4 with VDD or VSS::

    srcs: net:VSS net:net16405
    bbox = (324.8600, 326.6150) - (325.0600, 330.2650) on Layer Metal4
    srcs: net:VDD net:clknet_0_registers.gain_bank\[3\].gain_word\[0\].gate.gclk
    bbox = (343.5800, 326.6150) - (343.7800, 330.2650) on Layer Metal4

net16405 runs from hold16407 at (300.0, 300.4) to wire16234 at (436.9, 342.3),
around the south-east corner of SRAM 3 (x 10.1 to 426.7, y 322.5 to 441.2). Its
global route crossed the SRAM on Metal5 and the router dropped to Metal4 inside
the SRAM's outline, onto its supply pins. Closing wider boxes around the
markers (1, 4 and 10 um) changed nothing, since a net whose wire is destroyed
keeps its global route: 18, then 30 markers. Closing Metal4 over the SRAMs gave
32, as obstruction shorts on the same ways. The fix in ``flow/eco.tcl`` takes
Metal5 over the SRAMs out of the ECO's global route, closes Metal4 over them 1 um
inside their outlines, and gives each net with a marker a new global route (one
of its pins is taken off and put back inside the incremental session).

Final revision 2 ECO::

    antenna round 1: 1 nets
    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  ANTENNA_34
    [INFO DPL-0035]  ANTENNA_35
    [ERROR DPL-0036] Detailed placement failed.

The reset net of ``gain[110]``, rerouted to reach a new flop, broke the antenna
rule. The stock repair legalizes its diodes among the locked released cells and
fails, with or without the fill taken out first. ``flow/ramp_eco.tcl`` now gives
each diode the nearest sites that hold only fill, as it does for the ECO's own
cells, and routes the net again: five diodes, 0 antenna nets, 0 markers, 22 cells
added against the bound of 22.

Base sign-off (``make signoff-base SIGNOFF_FLAGS=--record`` on this layout)::

    FAIL  crossings    6 of 7 items passed, 57 s
      fail reset/rst_n: rst_n to core_fifo_reset.seen_n: stage 1 of 2
      (core_fifo_reset.seen_n) must feed one flip-flop of its own clock and
      nothing else, and feeds bridge.read_gray[0], bridge.read_gray[1], ...

The first version of the flush synchronizer cleared the Gray pointer copies from
its first stage, whose release can be metastable. Commit 131d182 builds it from
a reset synchronizer, whose output clears the copies, and one flop after it that
flushes the side's own registers. The flush now ends one edge after the copies,
three edges after the reset rises. Every other group of the base's sign-off that
had ended passed, slack and corners among them; DRC had not ended when the run
was stopped. The bench and the probe runs with late release pass on the new RTL.

The ECO of the final revision was run twice more on unchanged inputs after
changes to ``flow/eco.tcl`` that did not act on it, and gave the same database
both times (md5 122997e8).
