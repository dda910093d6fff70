.. ----------------------------------------------------------------------------
.. runs.rst: table of the kmb implementation runs
.. ----------------------------------------------------------------------------

==========
Run table
==========

1 Runs
======

Every run of the flow that decided something is listed in the table below,
in order. Timing is at SS (0.63 V, 100 C) with the 5% derates and the clock
uncertainties of the SDC. Up to placement the clocks are ideal and the
parasitics are the placement estimate. Overflow is the global placer's
final density overflow. Area is the placed standard-cell area. The DRC column counts the detailed router's
markers; runs that stopped before routing hold a dash. Runs marked private were placed
from a snapshot of the RTL in a build folder of their own.

.. table:: Runs

   ==============================  ========  ===========  ========  ========  =========  ========  ========  =====  =========  ====================
   Run                             Commit    Stage        core WNS  AXI WNS   TNS        Hold      Overflow  DRC    Area       Record
                                                          (ps)      (ps)      (ns)       (ps)                       (um2)
   ==============================  ========  ===========  ========  ========  =========  ========  ========  =====  =========  ====================
   first placement                 dde69c2   placement    -304.1    +345.3    -453.9     +25.2     0.0997    –      20,923     first_placement
   clock tree trial                dde69c2   clock tree   -347.9    +186.2    -789.0     -34.0               –      21,744     scan_and_clock_trial
   snapshot before the step fix    private   placement    -156.4              -227.1                         –      20,993     timing_loop
   row relation registered         private   placement    -120.3              -130.8                         –                 timing_loop
   plus flat column compares       private   placement    -201.1              -137.1                         –                 timing_loop
   without the index adder         private   placement    -121.7              -38.7      +25                 –      21,147     timing_loop
   circular row buffer             private   placement    -257.2              -158.9                         –                 timing_loop
   placement of the landed RTL     333ff58   placement    -189.3    +354.0    -353.5     +25.4     0.1000    –      21,343     timing_loop
   placement with ABC at 700 ps    c1b89db   placement    -157.1    +424.3    -70.8      +24.9     0.0996    –      21,151     (below)
   placement with setup repair     f6d1386   placement    -5.8      +424.3    -0.07      +24.9               –      21,160     first_full_pass
   first full pass, clock tree     f3439d1   clock tree   -7.3      +404.2    -0.02      +9.6                –      21,961     first_full_pass
   first full pass, global route   f3439d1   global rte   -19.0     +387.6    -0.75      +10.0     0          –      22,024     first_full_pass
   first full pass, final          f3439d1   routed       -62.8     +409.4    -2.30      +0.6      0          0      22,024     first_full_pass
   second pass, placement          265a3e4   placement    -7.8      +309.2    -0.06      +24.8               –      21,156     second_full_pass
   second pass, clock tree         265a3e4   clock tree   -21.4     +330.9    -1.07      +9.5                –      21,994     second_full_pass
   second pass, global route       265a3e4   global rte   -19.4     +291.3    -1.40      +8.4      0          –      22,069     second_full_pass
   second pass, routed             265a3e4   routed       -23.3     +339.0    -0.97      +1.4      0          0      22,069     second_full_pass
   second pass, ECO round          658c669   routed       -6.5      +339.0    -0.01      +1.4      0          0      22,069     second_full_pass
   ECO trial with slew swaps       private   routed       -6.5      +339.0    -0.01      +1.4      0          0      22,069     second_full_pass
   ECO trial, leaf balance         private   routed       -21.0     +339.0               +1.4      0          –      –          third_full_pass
   ECO trial, slew and sizing      private   routed       -1.5      +339.0    -0.00      +1.4      0          0      –          third_full_pass
   third pass trial, placement     private   placement    -12.8     +442.0    -0.17      +25.0     0.0988    –      21,143     third_full_pass
   third pass trial, clock tree    private   clock tree   -17.9     +293.6    -0.39      +9.0                –                 third_full_pass
   third pass, placement           fb2295d   placement    -49.6     +336.2    -38.88     +24.9     0.0996    –      22,296     third_full_pass
   third pass, clock tree          32df3c0   clock tree   -57.9     +238.0    -88.40     +9.3                –      23,253     third_full_pass
   third pass, global route        32df3c0   global rte   -84.1     +203.6    -135.16    +8.9      0          –      23,347     third_full_pass
   third pass, routed              32df3c0   routed       -74.0     +225.0    -103.51    -2.6      0          0      23,347     third_full_pass
   third pass, ECO round           545d503   routed       -69.1     +225.0    -10.39     -4.4      0          0      23,347     third_full_pass
   placement, timing mode only     private   placement    -59.1     +207.2    -65.82                         –      22,303     eco_repair_round
   placement, density 0.72         private   placement    -70.8     +354.9    -49.83                         –      22,196     eco_repair_round
   placement, density 0.80         private   placement    -79.0     +327.5    -135.08                        –      22,069     eco_repair_round
   resizer ECO, fill fault         55a1fa1   routed                                                0         0                 eco_repair_round
   resizer ECO round               43954f1   routed       -59.8     +223.4    -12.14     +4.0      0         0      23,355     eco_repair_round
   incremental ECO round           4398cb6   routed       -60.2     +225.0    -8.1       +5.3      0         0                 eco_incremental
   placement, fanout 24            private   placement    -90.3     +327.4    -113.26    +24.7               –      22,350     fourth_full_pass
   placement, fanout 48            private   placement    -56.0               -58.27                         –      22,300     fourth_full_pass
   fourth pass, placement          1dc8957   placement    -46.5     +311.0    -27.80     +24.9               –      22,315     fourth_full_pass
   fourth pass, clock tree         1dc8957   clock tree   -58.7     +279.5    -118.65    +8.3                –      23,277     fourth_full_pass
   leaf rebalance trial            private   global rte   -179.6    +188.1    -465.21    -8.0                –                 fourth_full_pass
   fourth pass, global route       1dc8957   global rte                                            stopped   –                 fourth_full_pass
   RTL revision, placement         private   placement    -27.7               -0.20                          –                 rtl_revision_trial
   revision trial, placement       private   placement    -6.0      +284.5    -0.36      +25.3               –      22,903     fifth_full_pass
   revision trial, clock tree      private   clock tree   -43.5     +163.9    -72.47     +9.5                –      23,773     fifth_full_pass
   revision trial, global route    private   global rte   -185.5    +140.2    -335.51    -56.0     stopped   –                 fifth_full_pass
   fifth pass, placement           d293fb6   placement    -17.5     +465.0    -2.23      +16.2               –      23,214     fifth_full_pass
   fifth pass, clock tree          d293fb6   clock tree   -49.5     +410.0    -42.56     +8.8                –                 fifth_full_pass
   fifth pass, first global rte    3a82841   global rte   -97.1     +398.3    -135.45    -76.3     stopped   –                 fifth_full_pass
   resistance-aware global route   797e8f6   global rte   -88.2     +398.0    -126.90    +3.5      stopped   –                 fifth_full_pass
   fifth pass, global route        0cd34fb   global rte   -149.1    +398.3    -161.40    -26.0     0         –      24,444     fifth_full_pass
   resistance-aware, third try     private   global rte   -88.2     +398.0    -126.90    +3.5      stopped   –                 fifth_full_pass
   fifth pass, routed              5df88f1   routed       -141.1    +420.7    -142.95    -5.9      0         0      24,444     fifth_full_pass
   fifth pass, ECO round           5df88f1   routed       -109.7    +420.7    -20.55     +2.5      0         0      24,460     fifth_full_pass
   sixth pass, placement           7c693dc   placement    -15.2     +343.6    -1.19      +25.2               –      22,956     sixth_full_pass
   sixth pass, clock tree          7c693dc   clock tree   -29.3     +243.6    -28.95     +8.9                –      23,937     sixth_full_pass
   clock trunks M4-M7, no repair   private   global rte   -247.0              -328.80    -24.9               –                 sixth_full_pass
   clock trunks M6-M7, no repair   private   global rte   -338.9              -301.99    -18.3               –                 sixth_full_pass
   sixth pass, global route        8db654d   global rte   -67.3     +244.3    -99.32     +9.4      0         –      24,048     sixth_full_pass
   sixth pass, routed              8db654d   routed       -85.6     +264.7    -98.07     +0.1      0         0      24,048     sixth_full_pass
   sixth pass, ECO round           8db654d   routed       -69.9     +264.6    -12.65     +4.9      0         0      24,055     sixth_full_pass
   GR repair of every endpoint     private   global rte   -84.8     +244.3    -105.35    +9.2                –                 routed_repair
   resistance-aware last route     private   global rte   -156.2    +258.3    -104.61    -9.0                –                 routed_repair
   ECO, estimate, every move       private   routed       -81.7     +264.7    -11.20     +5.5      0         0      24,058     routed_repair
   ECO, estimate, sizing only      06c86c9   routed       -66.8     +264.6    -9.58      +5.5      0         0      24,053     routed_repair
   second ECO round, sizing only   private   routed       -76.0     +264.6    -14.32     +5.5      0         0      24,054     routed_repair
   ECO with repeaters              b541e34   routed       -45.4     +261.1    -1.50      +5.5      0         0      24,058     routed_repair
   repeaters at 15 ps              private   routed       -72.4     +261.1    -1.59      +5.5      0         0                 routed_repair
   repeaters 10 um, slow drivers   private   routed       -49.3     +264.6    -3.78      +5.5      0         0      24,073     routed_repair
   repeaters 10 um                 private   routed                                                stopped   –                 routed_repair
   seventh pass, placement         6a2ea56   placement    -1.6      +280.4    -0.002     +17.5               –      22,868     seventh_full_pass
   seventh pass, clock tree        6a2ea56   clock tree   -4.7      +214.3    -0.14      +9.3                –      23,787     seventh_full_pass
   seventh pass, global route      6a2ea56   global rte   -101.9    +221.4    -34.26     +0.2      0         –      23,886     seventh_full_pass
   seventh pass, routed            6a2ea56   routed       -117.1    +228.4    -49.44     -4.2      0         0      23,886     seventh_full_pass
   seventh pass, ECO round         6a2ea56   routed       -34.6     +228.4    -0.73      +4.9      0         0      23,897     seventh_full_pass
   ECO, repeaters on 3 paths       private   routed                                                stopped   –                 seventh_full_pass
   seventh pass, ECO with fixes    84d42e7   routed       -26.9     +228.4    -0.48      +0.8      0         0      23,896     seventh_full_pass
   eighth pass, placement          380838d   placement    +3.5      +215.3    0          +16.6               –      22,882     eighth_full_pass
   eighth pass, clock tree         380838d   clock tree   -1.0      +187.8    -0.008     +8.8                –      23,910     eighth_full_pass
   eighth pass, global route       380838d   global rte   -68.8     +212.8    -26.42     +4.1      0         –      24,021     eighth_full_pass
   eighth pass, routed             380838d   routed       -109.9    +238.7    -33.19     -4.6      0         0      24,021     eighth_full_pass
   eighth pass, ECO round          380838d   routed       -47.7     +238.7    -0.39      +1.5      0         0      24,027     eighth_full_pass
   ECO trial, weak drivers         private   routed       -35.1     +238.6    -0.44      +1.5      0         0      –          eighth_full_pass
   ninth, index list placed        f44e324   placement    -46.0     +419.5    -32.38     +24.9               –                 ninth_full_pass
   ninth pass, placement           0e8640b   placement    -3.8      +390.8    -0.037     +25.0               –      25,255     ninth_full_pass
   ninth, density 0.68             private   placement    -7.0      +312.7    -0.025     +25.1               –                 ninth_full_pass
   ninth pass, clock tree          0e8640b   clock tree   -26.6     +274.7    -15.99     +8.6                –      26,297     ninth_full_pass
   ninth, global route at 0.25     0e8640b   global rte                                                      –                 ninth_full_pass
   ninth pass, global route        0e8640b   global rte   -124.3    +285.4    -219.65    +0.7      0         –      26,407     ninth_full_pass
   ninth pass, routed              0e8640b   routed       -152.0    +288.4    -282.79    +3.3      0         0      26,407     ninth_full_pass
   ninth, ECO with cell edits      0e8640b   routed       -641.9    +288.1    -801.67    -1.0      0         0                 ninth_full_pass
   ninth pass, ECO swaps only      0e8640b   routed       -127.9    +288.4    -36.82     +3.3      0         0      26,407     ninth_full_pass
   tenth pass, placement           936cd94   placement    -57.2     +418.1    -89.94     +24.9               –      25,290     tenth_full_pass
   tenth pass, clock tree          936cd94   clock tree   -75.2     +169.9    -158.71    +6.9                –      26,293     tenth_full_pass
   layers M2/M3 0.3, ninth tree    private   global rte   -166.2    +287.6    -133.96    +2.6      0         –                 tenth_full_pass
   tenth pass, global route        936cd94   global rte   -178.2    +198.5    -395.67    -6.1      0         –      26,431     tenth_full_pass
   tenth pass, routed              936cd94   routed       -194.0    +233.9    -439.11    +2.3      0         0      26,431     tenth_full_pass
   tenth pass, ECO round           51d6a65   routed       -177.3    +233.9    -53.61     +5.0      0         0      26,433     tenth_full_pass
   eleventh pass, placement        4199ff2   placement    -6.6      +267.4    -0.017     +24.8               –      26,262     eleventh_full_pass
   eleventh pass, clock tree       4199ff2   clock tree   -2.0      +260.4    -0.015     +8.1                –      27,350     eleventh_full_pass
   eleventh pass, global route     4199ff2   global rte   -51.8     +250.0    -15.33     +5.8      0         –      27,461     eleventh_full_pass
   eleventh pass, routed           4199ff2   routed       -76.1     +258.5    -28.74     -1.3      0         0      27,461     eleventh_full_pass
   eleventh, ECO without sizing    4199ff2   routed       -18.7     +258.5    -0.33      +5.0      0         0      27,462     eleventh_full_pass
   eleventh pass, ECO round        a8d486c   routed       -18.0     +258.6    -0.15      +2.4      0         0      27,462     eleventh_full_pass
   eleventh, ECO in repair mode    6fe91cd   routed       -18.0     +258.6    -0.15      +2.4      0         0                 twelfth_full_pass
   first start, placement          6fe91cd   placement    +11.3     +304.1    0.0        +20.1               –      26,330     twelfth_full_pass
   twelfth pass, placement         53d4f61   placement    -7.0      +437.8    -0.013     +24.9               –      26,583     twelfth_full_pass
   twelfth pass, clock tree        53d4f61   clock tree   -13.9     +210.9    -0.031     +9.0                –      27,697     twelfth_full_pass
   twelfth pass, global route      53d4f61   global rte   -36.3     +208.7    -10.94     +9.0      0         –      27,832     twelfth_full_pass
   twelfth pass, routed            53d4f61   routed       -86.4     +208.0    -34.91     +2.7      0         0      27,832     twelfth_full_pass
   twelfth pass, first ECO round   53d4f61   routed       -54.3     +208.0    -0.152     +5.0      0         0      27,835     twelfth_full_pass
   twelfth pass, second ECO round  bacfbc9   routed       -35.3     +207.0    -0.042     +5.0      0         0      27,835     twelfth_full_pass
   twelfth, driver-buffer round    a03b70c   routed       -13.0     +207.0    -0.016     +5.0      0         0      27,835     thirteenth_full_pass
   thirteenth, first version       5cecedf   placement    -173.9              -715.9                         –                 thirteenth_full_pass
   thirteenth pass, placement      321e03e   placement    -39.5     +419.1    -3.80      +24.9               –      26,645     thirteenth_full_pass
   thirteenth pass, clock tree     321e03e   clock tree   -40.0     +200.2    -3.46      +8.2                –      27,747     thirteenth_full_pass
   thirteenth pass, global route   321e03e   global rte   -131.1    +207.0    -130.5     +3.8      0         –      27,966     thirteenth_full_pass
   thirteenth pass, routed         321e03e   routed       -153.5    +217.1    -169.5     -1.8      0         0      27,966     thirteenth_full_pass
   thirteenth, first ECO round     a03b70c   routed       -107.2    +217.5    -32.70     -4.0      0         0      27,973     thirteenth_full_pass
   thirteenth, second ECO round    a03b70c   routed       -57.3     +217.5    -9.90      +5.4      0         0      27,980     thirteenth_full_pass
   fourteenth pass, global route   2ba4969   global rte   -11.0     +208.5    -0.84      +9.9      0         –      27,832     fourteenth_full_pass
   fourteenth pass, routed         2ba4969   routed       -80.6     +225.4    -25.44     +1.0      0         0      27,832     fourteenth_full_pass
   fourteenth, first ECO round     2ba4969   routed       -49.4     +225.0    -3.90      +2.6      0         0      27,835     fourteenth_full_pass
   fourteenth, second ECO round    2ba4969   routed       -9.2      +224.9    -0.053     +5.3      0         0      27,838     fourteenth_full_pass
   fifteenth pass, placement       94e9b54   placement    -19.0     +417.3    -0.40      +25.2               –      26,854     fifteenth_full_pass
   fifteenth pass, clock tree      94e9b54   clock tree   -27.6     +285.6    -0.27      +9.5                –      28,047     fifteenth_full_pass
   fifteenth pass, global route    94e9b54   global rte   -28.6     +304.2    -2.65      +9.8      0         –      28,099     fifteenth_full_pass
   fifteenth pass, routed          94e9b54   routed       -68.6     +311.2    -13.51     +2.1      0         0      28,099     fifteenth_full_pass
   fifteenth, first ECO round      94e9b54   routed       -40.4     +311.2    -0.192     +5.2      0         0      28,101     fifteenth_full_pass
   fifteenth, second ECO round     94e9b54   routed       -7.3      +311.2    -0.013     +5.2      0         0      28,102     fifteenth_full_pass
   fifteenth, third ECO round      43ff711   routed       -7.3      +311.2    -0.013     +5.1      0         0      28,102     fifteenth_full_pass
   ==============================  ========  ===========  ========  ========  =========  ========  ========  =====  =========  ====================

2 Clock tree trial
==================

The clock-tree stage was tried on the first placement, with the macro clock
pins on the register tree and clock wires estimated on M5. It is not yet a
stage of the committed flow. At SS the core_clk tree reached 10,737 sinks
with an insertion delay of 315 to 392 ps, a skew of 76.9 ps against the
30 ps target, and the macros 31 to 64 ps later than the mean. The axi_clk
tree had 2.1 ps of skew, and the two trees' means were 15.7 ps apart, within
the target. Registers at the ports lay within 22.5 ps of the mean. Setup
after the tree was -347.9 ps on core_clk, so hold was not repaired and the
run was not routed.

3 ABC target
============

ABC maps the netlist without wires and took its 943 ps target as met, so it
built the row compares of the pointers as ripple chains of majority gates
that placement then left 189 ps short. Given 700 ps, it gave the placed
design -157.1 ps of worst slack and cut the total from -353.5 ns to -70.8 ns,
for 91,996 synthesized cells against 91,470. The worst path is still the
bank word's row compare into ``head_above``, with six MAJx2 gates in a row
after the macro's 240 ps. Placed in a build folder of its own from the RTL
of 333ff58, with only the ABC target changed.
