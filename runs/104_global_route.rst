Run 104: global routing of run 103
==================================

The first attempt ran the route stage of run 102 on run 103's database. Its
global route reported 56 gcells over capacity in strip A's lower channel, and
antenna repair stopped after half an hour with::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Most of that time went into the router's congestion iterations, which ran to
their default of fifty on every incremental reroute without clearing the
channel. The stage now uses ten iterations, one round of antenna repair, and a
second hold repair after the antennas, because the diodes and rerouted nets
left fast-corner hold at -0.434 ns (TNS -32.7 ns) in a trial. Detailed routing
moved to a stage of its own (``droute``), which also replaces the deprecated
``-top_routing_layer`` by ``set_routing_layers``. The stage now takes about five
minutes.

======================================== ================= =================
Result (global-route parasitics)         slow              fast
======================================== ================= =================
setup WNS / TNS before repair            -0.591 / -45.1 ns +1.847 / 0 ns
hold WNS / TNS before repair             +0.110 / 0 ns     -0.082 / -0.85 ns
setup WNS / TNS at the end               -0.389 / -0.72 ns +1.857 / 0 ns
hold WNS / TNS at the end                +0.162 / 0 ns     -0.057 / -0.06 ns
======================================== ================= =================

The repair added 105 buffers for slew, 8 for setup and 141 for hold, and
antenna repair 4 jumpers and 41 diodes beside the 608 SRAM diodes. One net and
one pin still break the antenna rule at global route. The first global route
had 107 congestion markers, all in strip A's lower channel, which the detailed
router takes as they are. Setup reads worse at global route than after
extraction, so the slow corner is judged again on the routed design.
