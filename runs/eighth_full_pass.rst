.. ----------------------------------------------------------------------------
.. eighth_full_pass.rst: eighth complete pass of kmb, AXI reset repair
.. ----------------------------------------------------------------------------

=================================
Eighth complete pass
=================================

1 Run
=====

The eighth pass builds the RTL of 380838d, in which axil_bvalid and
axil_rvalid are gated by the aresetn pin as well as by the synchronized
reset, with the flow of 84d42e7, unchanged. It ran from synthesis to the
sign-off on eight threads, in an empty build folder on a new machine. Timing
is core_clk at SS with the 5% derates and the SDC's uncertainties.

2 RTL change and synthesis
==========================

The synchronized AXI reset falls only at the second aclk edge that samples
the pin low, so both response valids stayed high for one aclk period after
the first such edge, against the AMBA AXI protocol specification, section
A3.1.2. Each valid now passes one more AND gate with the pin itself, which
reaches no register. The bench's resets run now holds a write response and
a read response waiting and drops aresetn at five points of the aclk cycle.
On the RTL of 6a2ea56 it ends with 18 errors (both valids low only 1,886 ps
after the first edge); on this RTL it passes at queue depths 4, 8 and 16.
The path from the pin to the two output pins is held by the SDC's existing
bound on aresetn (one AXI period, less the 900 ps output budget). After
routing it has 380.1 ps of slack at SS.

Synthesis gave 108,393 cells (21,303 um2) against 108,040 (21,239 um2) for
the seventh pass. The two gates account for little of the difference. This
machine's synthesis of an almost equal netlist is not the same as the last
one's, so the two passes are compared stage by stage and not path by path.

3 Placement, clock tree and routes
==================================

.. table:: Stages of the seventh and eighth passes (core_clk at SS)

   ======================  =========  =========  =========  ==========
   Stage                   Setup WNS  Setup TNS  Hold WNS   Area (um2)
                           (ps)       (ns)       (ps)
   ======================  =========  =========  =========  ==========
   seventh, placement      -1.6       -0.002     +17.5      22,868
   eighth, placement       +3.5       0          +16.6      22,882
   seventh, clock tree     -4.7       -0.14      +9.3       23,787
   eighth, clock tree      -1.0       -0.008     +8.8       23,910
   seventh, global route   -101.9     -34.26     +0.2       23,886
   eighth, global route    -68.8      -26.42     +4.1       24,021
   seventh, routed         -117.1     -49.44     -4.2       23,886
   eighth, routed          -109.9     -33.19     -4.6       24,021
   ======================  =========  =========  =========  ==========

Placement met its aim of 0 ps for the first time. The tree stage added
2,228 leaf balance buffers (1,480 in the seventh pass) and 6,106 hold
buffers. The global route ended without overflow (1,144,498 um), and the
detailed route with no violation (920,870 um)::

    5_1_grt_before_repair core_clk  setup wns   -208.5 tns  -144016.3  hold wns    -19.1 tns     -426.1
    5_1_grt               core_clk  setup wns    -68.8 tns   -26420.0  hold wns      4.1 tns        0.0
    5_route               core_clk  setup wns   -109.9 tns   -33192.0  hold wns     -4.6 tns       -8.2

4 ECO round
===========

The ECO stage of 84d42e7 swapped 4,094 cells' flavor (SLVT 16.9% of 121,613
cells), moved the drivers of five clock leaves, placed 27 repeaters,
resized 50 cells and inserted 6 hold buffers. Its estimate before routing
was -26.9 ps. It rerouted 241 nets in one run with no violation::

    eco_after core_clk  setup wns    -47.7 tns     -389.2  hold wns      1.5 tns        0.0

The worst path runs from u_queue_1.room[4] through the lane step into
head_equal[1] of pointer (+1, 0). It loses 55 ps to the clock, since its
launch flop sits behind four leaf delay buffers (406.8 ps) and its capture
flop behind three (351.4 ps). Its last gate, _139776_ (AOI211x1), drives a
single load over 12.9 fF of wire with a 202 ps edge and takes 84.6 ps; the
routed database read 85.0 ps there. The ECO stage's repeater rule reads the
wire delay at each load pin, which this net keeps low, so a weak driver in
front of a long single-load net is not buffered.

5 Sign-off
==========

``make signoff`` on the final database gave SIGNOFF OPEN with 26 checks
passed; open are slack and goals, both listed in ``signoff/pending``::

    OPEN  slack        52 of 54 items passed, 1401 s
            fail setup/func/SS: -0.04773 ns (at least 0), u_queue_1.room[4]$_SDFF_PN0_/QN to
            u_pointers.g_block[2].g_row[1].u_pointer.head_equal[1]$_DFF_P_/D; 44 of 23097 endpoints miss, by 0.3892 ns in all
            fail setup/capture/SS: -0.04773 ns (at least 0), ...; 40 of 23095 endpoints miss, by 0.3114 ns in all
    OPEN  goals        5 of 13 items passed, 0 s
    SIGNOFF OPEN kmb (not signed off): 26 passed; open: slack, goals

The goals that miss are the alternating (0.6848) and clustered (0.6729)
tiles, as before, and six of the seven shapes of the bench's new envelope
run: thin bins at 0.7107, 0.7920 and 0.5541, dense bands in neighbouring
bins at 0.6747 and 0.5624, and clustered pairs whose sparse voxels lie in
rows of their own at 0.5130. The same bands with every other bin empty run at 0.8460.
The bench's other rates are those of the seventh pass.

.. table:: Sign-off figures of the seventh and eighth passes

   ==========================  ==========================  ==========================
   Figure                      Seventh pass (84d42e7)      Eighth pass (380838d)
   ==========================  ==========================  ==========================
   Setup at SS, func           -26.9 ps, 65 endpoints,     -47.7 ps, 44 endpoints,
                               -0.48 ns                    -0.39 ns
   Setup at SS, capture        -23.1 ps, 62 endpoints      -47.7 ps, 40 endpoints
   Setup at TT and FF          +150.2 and +231.3 ps        +136.7 and +228.1 ps
   Hold, worst                 +0.8 ps at FF               +1.5 ps at FF
   Power at TT                 88.84 mW                    90.13 mW
   IR drop, VDD and VSS        1.41% and 1.49%             1.42% and 1.28%
   Wire length                 919,620 um                  921,393 um
   Placed cells                120,482                     121,646
   ==========================  ==========================  ==========================

The project's own scripts on the same database:

* scan shift simulation: pass, eight chains of 1,382 to 1,383 flops
  (11,062), one lockup latch, 11,154 samples without a mismatch;
* clock report: fail, core_clk skew 67.4 ps at SS (insertion 343.1 to
  410.5 ps, mean 372.0 ps) and 46.5 ps at FF against 30 ps; axi_clk 2.2 ps,
  the tree means 16.4 ps apart and the core port registers within 19.4 ps
  pass;
* cell statistics: pass, 121,646 standard cells, SLVT 16.9%;
* floorplan check, four-state reset simulation (65 samples) and the
  withdrawn-macro check on both netlists: pass.

``make crossing-timing`` read the worst paths between the clocks on the
same database with the sign-off extractions: hold from core_clk to axi_clk
is 8.8 ps at FF (27.5 ps on the third pass's database), which now bounds a
late aclk edge (integration notes, section 3.1).

6 ECO trial with buffers behind weak drivers
===========================================

The ECO stage now has a rule, off by default (ECO_DRIVER_FF = 0), that puts
a BUFx6f beside a gate on a failing path that drives one load over at least
ECO_DRIVER_FF of wire and takes at least ECO_DRIVER_PS. A trial of the
stage on the same routed database, with 8 fF and 40 ps, in a folder of its
own, buffered three drivers::

      _139776_/Y (AOI211x1_ASAP7_75t_SL): 12.9 fF, 85.0 ps
      _199610_/Y (AO221x2_ASAP7_75t_SL): 9.0 fF, 50.8 ps
      _164584_/Y (XNOR2x2_ASAP7_75t_SL): 11.5 fF, 52.5 ps
    eco_after core_clk  setup wns    -35.1 tns     -438.0  hold wns      1.5 tns        0.0

Setup improved from -47.7 to -35.1 ps, while TNS grew from -0.39 to
-0.44 ns. The worst path of the trial ends at the same head_equal[1]
register and now starts at a window last-column register. The trial's
database was not signed off and is not the final database, because its
sign-off and the documents that follow it would not have ended within the
time left to this pass.

7 Not done
==========

Neither the trial's database nor the late launch leaves of the worst paths
went through sign-off. The run from synthesis to the ECO round took about
two hours and a half on eight threads.
