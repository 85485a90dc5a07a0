Run 103: clock trees on the placement of run 008
================================================

The front end was run again from the same scripts in a second build folder, and
its placed DEF came out identical to run 008's. The clock tree stage of run 101
then ran unchanged on it (6 threads).

=================================== ================= =================
Result                              slow              fast
=================================== ================= =================
setup WNS before repair             -0.141 ns         +1.500 ns
hold WNS before repair              -0.585 ns         -0.289 ns
setup WNS / TNS after repair        +0.058 / 0 ns     +1.599 / 0 ns
hold WNS / TNS after repair         +0.144 / 0 ns     +0.050 / 0 ns
=================================== ================= =================

The project's clock check on this database::

  PASS clk slow: 3651 pins, insertion 1.860-2.183 ns (mean 2.053), spread 0.323 ns (bound 0.400)
  PASS ring_clk slow: 252 pins, insertion 0.767-0.813 ns (mean 0.788), spread 0.046 ns (bound 0.400)
  PASS clk fast: 3651 pins, insertion 0.910-1.076 ns (mean 0.984), spread 0.166 ns (bound 0.400)
  PASS ring_clk fast: 252 pins, insertion 0.369-0.405 ns (mean 0.387), spread 0.036 ns (bound 0.400)

Registers on port paths lie within 0.101 ns (clk) and 0.023 ns (ring_clk) of the
mean clock arrival. Every clock net drives at most 8 loads.
