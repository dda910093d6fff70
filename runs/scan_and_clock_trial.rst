.. ----------------------------------------------------------------------------
.. scan_and_clock_trial.rst: scan stitching and clock tree on the first placement
.. ----------------------------------------------------------------------------

===================================
Scan stitching and clock tree trial
===================================

1 Run
=====

The stages in flow/scan_stitch.tcl and flow/cts.tcl, with their targets in
flow/backend.mk, were run on the database of the first placement (commit
dde69c2), in a build folder of their own. They are not yet called by the
main Makefile or by ``make ci``, and they have not been run on the latest
placement. flow/route.tcl and flow/eco.tcl have not been run on the design.

2 Scan chains
=============

The stitching stage ordered the scan flops by placement into eight chains,
left out the four synchronizer flops, and put a lockup latch where a chain
passes between the core_clk and axi_clk trees. Its log gives:

::

    chain 0:  1350 flops, parity 0, 0 lockup latches
    chain 5:  1351 flops, parity 1, 0 lockup latches
    chain 6:  1351 flops, parity 1, 1 lockup latches
    chain 7:  1351 flops, parity 1, 0 lockup latches

scripts/scan_shift_sim.sh wrote the netlist of the database after the clock
tree, built a bench from the chain order (tests/scan_shift/) and shifted a
pattern through all eight chains (13,227 flops in the bench's count) in
Icarus Verilog with the kit's cell models and no delays. It printed
``SCAN SHIFT PASS``. On a copy with a cut chain net it printed ``SCAN FAIL
chain 0 edge 131 scan_out 1, expected 0``, and on a copy with two flops of
the chain order swapped ``SCAN FAIL chain 0 position 1``, so the check fails
on a bad input. A run with SDF delays at the fast corner did not finish in
this session.

3 Clock trees
=============

The figures of the clock tree are given in the run table, section
2: core_clk skew 76.9 ps at SS against 30 ps, axi_clk 2.1 ps, the two trees
15.7 ps apart, and setup -347.9 ps on core_clk after the tree, so hold was
not repaired and routing was not started.
