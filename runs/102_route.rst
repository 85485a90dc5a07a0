Run 102: routing of run 004's placement
========================================

The route stage starts from run 101's database. It first puts an antenna
diode beside each SRAM signal pin and each cell input on an SRAM output net,
608 in all, since the SRAM's abstract has no antenna areas. Global routing then
uses the layers and adjustments of placement (Metal2 to TopMetal1 for the
router, TopMetal1 without capacity, Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15), followed by electrical and timing repair on the global-route
parasitics, antenna repair, detailed routing up to Metal5, and fill with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

Congestion in strip A's lower channel
-------------------------------------

Placement had routed without overflow, but after the clock tree stage about
50 gcells in strip A's lower channel were one track over, mostly vertical::

  violation type: Vertical congestion
  	srcs: net:bridge.cmd_wdata\[12\]
  	comment: capacity:0 usage:1 overflow:1
  	bbox = (324.0000, 468.0000) - (331.2000, 475.2000) on Layer -

The channel region (west of x = 430 um, y from 455 to 580 um) holds 963
placed cells, to which the clock tree stage added 89 tree buffers, 74 SRAM
delay cells and 11 hold buffers. We tried these at global route:

=================================================== ======================
Change                                              gcells over capacity
=================================================== ======================
first tree (329 SRAM delay cells)                   49
one delay cell a net for shared SRAM inputs (193)   51
same, without the SRAM antenna diodes               52
same, Metal2 at 0.55 and 100 router iterations      40
=================================================== ======================

None cleared it, so global routing now continues with the overflow and
reports it, and the detailed router takes it as it is. The lasting fix is
room in the channels at placement for what the clock tree stage adds there.

Repair on global-route parasitics
---------------------------------

The detours around the channel cost setup time. With global-route parasitics
the slow corner stood at -0.485 ns of setup (82 endpoints, mostly the mixer's
sum registers) and -0.157 ns of hold, and the fast corner at -0.256 ns of hold,
against +0.048 and +0.051 ns at the end of run 101. The electrical repair
inserted 225 buffers on 148 nets (102 slew and 48 capacitance violations),
setup repair upsized 6 cells and reached +0.031 ns, and hold repair inserted
31 buffers and reached +0.031 ns. The SRAM write data was the worst hold
endpoint before that (-0.749 ns at ``tables.tables[7].ram.sram/A_DIN[6]``),
because the electrical repair had buffered those long nets after their delay
cell.

The first attempts stopped at the first repair command with
``[ERROR EST-0104] inconsistent parasitics state``. Two trial sessions that
ran the repair straight after the estimate, with no timing report between
them, went through, one without the diodes and one with a placement estimate
after adding them. The stage now does both of the latter: a placement
estimate after the diodes, and the global-route estimate again right before
the repair. We did not isolate which of the two is needed.

Antenna repair after global routing found 28 violations and inserted 4
jumpers and 28 diodes.

Antenna repair stopped
----------------------

After about 20 minutes the antenna repair's own incremental global route gave
up on the channel's overflow, and the stage ended there, 33 minutes in::

  [INFO GRT-0015] Inserted 28 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: route.tcl, 105 GRT-0232

The antenna repair is now allowed the same congestion as the global route.
That change has not been run yet, so this run has no detailed route, fill,
routed timing from extracted parasitics, GDS or views. The repair figures
above are the tool's own estimates at global route.
