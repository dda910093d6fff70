.. ----------------------------------------------------------------------------
.. timing_loop.rst: placed timing of the pointer and lane step
.. ----------------------------------------------------------------------------

================================
Pointer and lane step timing
================================

1 Cause
=======

After the first placement every failing core_clk endpoint lay in one loop.
A row pointer's head word and the output window were compared in every
lane, the nine lanes' done terms were reduced into one advance, and the
advance popped the row buffers, whose data flops took the new head. The
worst path of the first placement ran from ``u_pointers.window_target``
through the row compare, the column compare, the done reduction and a pop
net of fanout 72 into ``u_pointer.head_data``::

    u_pointers.window_target[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     62.42
    _122615_/Y (XNOR2x2_ASAP7_75t_R)                                  630.00
    place26512/Y (BUFx10_ASAP7_75t_L)   fanout 72                     1083.13
    u_pointer.head_data[108]$_DFFE_PP_/D                              1201.63
    slack (VIOLATED)                                                  -305.19

2 Fix
=====

Each pointer now registers, for its head word, which records sit in its
target row and whether any record lies beyond it. The relation is computed
for the current head, the next buffered word and the word arriving from the
bank, against both the current and the next target row, and the pop and the
window load select among them at the register input. The lane step then
compares columns only, every slot against the window's last column in
parallel. The flags ride in record bits 19 and 20 of the row buffer, which
were always zero. The read-data select got its own copy of the bank select,
and the window's last index is registered instead of added after the
window copies. Area grew 2.0% at synthesis.

3 Figures
=========

The runs below were placed with the project's flow at NUM_CORES 8, SS, 5%
derates, placement parasitics and ideal clocks. The first row is the first
placement of the block. The others were placed from snapshots of the RTL
in a private build folder, so their baseline differs from the first row
because the area reductions had landed in between.

.. table:: core_clk after placement

   ===================================  ==========  =========  ==========
   RTL                                  WNS (ps)    TNS (ns)   Failing
   ===================================  ==========  =========  ==========
   first placement (dde69c2)            -304.1      -453.9     6,526
   snapshot before the fix              -156.4      -227.1     4,213
   row relation registered              -120.3      -130.8
   plus flat column compares            -201.1      -137.1     3,019
   without the index adder (landed)     -121.7      -38.7      1,230
   circular row buffer (not landed)     -257.2      -158.9
   ===================================  ==========  =========  ==========

The flat compares first placed worse because a 16-bit adder that formed the
center lane's carry index mapped badly. Removing that adder gave the landed
version. The circular row buffer moved the worst path into the read data and
the window copies, and was dropped for lack of time to find out why.

4 Still open
============

The landed version misses the placement target of -47 ps. Its worst paths,
worst first, are listed in the table below.

.. table:: Remaining paths

   ====================================================  ==========
   Path                                                  Slack (ps)
   ====================================================  ==========
   bank word through the bank select into head_above      -121.7
   center pointer's shift register, pop fanout 336        -72
   head relation registers                                -52
   window copies                                          -32
   macro address from the pointer requests                -28
   ====================================================  ==========

The first path is the macro's 240 ps clock-to-output, the test and bank
selects, and a 7-bit row compare that synthesis maps as a chain of majority
gates. A split compare of the upper and lower row bits, or the relation
taken one cycle later for words that are not read straight into an empty
buffer, would shorten it. The second needs the pop replicated per register
group or a read pointer instead of a shift. Neither was run.
