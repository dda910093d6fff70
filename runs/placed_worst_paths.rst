.. ----------------------------------------------------------------------------
.. placed_worst_paths.rst: worst core_clk paths of the latest placement
.. ----------------------------------------------------------------------------

===========================
Worst paths after placement
===========================

1 Run
=====

The paths below come from the placement of commit c1b89db (ABC given 700
ps), timed at SS with the 5% derates, 28 ps of setup uncertainty, placement
parasitics and ideal clocks, in func mode. The worst slack is -157.1 ps and
the total -70.8 ns over 1,784 endpoints. axi_clk has +424.3 ps and hold is
+24.9 ps on core_clk.

2 Worst path
============

The worst path runs from a plane-bank macro through the test and bank
selects into the row compare of a pointer. The 7-bit compare of the record's
row with the target row is mapped as a ripple chain of six majority gates::

    g_bank[3].u_bank.u_pair.u_low/rd_out[12] (fakeram_256x64)          239.80
    _106533_/Y (AO21x2_ASAP7_75t_R)          bank select                540.24
    _166864_/Y (MAJx2_ASAP7_75t_R)           row compare starts         636.82
    _166869_/Y (MAJx2_ASAP7_75t_R)           row compare ends           865.85
    _166936_/Y (OA21x2_ASAP7_75t_SL)         relation select           1053.47
    u_pointers.g_block[1].g_row[2].u_pointer.head_above/D             1053.49
    data required time                                                  896.42
    slack (VIOLATED)                                                   -157.07

3 Failing registers
===================

The failing endpoints are grouped by register in the table below, worst
first. Every group of more than a few endpoints lies in the row pointers,
the lanes or the macro input registers of the banks.

.. table:: Failing register groups

   ====================================================  ==========  =========
   Register group                                        Worst (ps)  Endpoints
   ====================================================  ==========  =========
   u_pointer.head_above                                  -157.1      8
   u_pointer.head_equal                                  -106.2      32
   u_pointer.entry_record                                -96.2       483
   u_pointer.head_data                                   -95.7       96
   u_pointers.cursor                                     -80.2       3
   u_pointers.next_* (target, index, column, last)       -77.1       about 120
   u_pointers.window_* and copy_index                    -69.9       about 310
   u_compactor.first_queue, tiles_pending, issue_size    -62.9       13
   u_lane.pending_count                                  -61.2       19
   u_bank.u_pair.macro_write_data                        -57.0       246
   u_pointer.address and in_flight                       -47.5       101
   u_bank.u_pair.macro_address                           -34.7       24
   u_writer (slot, base_same_bin, fifo_key)              -25.7       about 90
   ====================================================  ==========  =========

4 Not checked
=============

These figures precede the clock tree, hold repair and routing. The
macro_write_data group is timed to the registers in front of the macros,
whose clock will be the register tree's, so the tree can move it either
way.
