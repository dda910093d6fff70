.. ----------------------------------------------------------------------------
.. design_review.rst: review findings of the plan and their cover
.. ----------------------------------------------------------------------------

=====================================
Sibillini-KMB design review
=====================================

1 Findings
==========

The plan was reviewed by reading the plan and the requirements only, and by
working concrete cases through it step by step. Rows R1 to R11 come from the
first review of the plan, and rows S1 to S4 from a second review after those
fixes. Row D1 states a deviation from the requirements' description. Rows
from T1 to T7 come from the review of the one RTL revision after RTL freeze,
which was read against the requirements and the plan by concrete cases
before the revision was built to a routed database. Rows T8 to T11 come from
the review of the window advance and last-column copies (plan, section 3.3),
a timing change without a change of function, which was read, simulated on
eight bench runs beside the unchanged RTL with identical output, and whose
assertions were each seen to fail on a broken copy. Rows U1 to U5 come from
tile shapes inside the envelope of the requirements that the bench measured
below the target, and from the revision of the row pointers that mends them
(plan, section 3.3). Each
finding is listed in the table below with its severity, its fix or the reason
for none, and the test or run that covers it. The run records list each
covering test with its result.

.. table:: Review findings

   ====  ==============================================  ========  ==============================================  ==================================
   Id    Failing case                                    Severity  Fix, or reason for none                         Covered by
   ====  ==============================================  ========  ==============================================  ==================================
   R1    Voxels arrive at 0.8 records per cycle. Output  high      Bin b + 1 counts as absent only once the        Bench run throttle (vox_valid high
         rows 0 to 5 of bin 5 finish before bin 6 has              writer has passed it or the tile is closed.     about one beat in five), every
         any record, so the db = +1 lanes take bin 6 as            Output row (b, r) waits until row r + 1 of bin  entry checked.
         absent and nine of the 26 offsets are lost for            b + 1 is closed or absent.
         those rows.

   R2    Three rows of 64 aligned voxels in one bin. A   high      The row buffer holds four words. Each lane      Bench runs dense (rate printed)
         window needs the next source word before it               carries the last output voxel and last source   and workload (at least 0.8).
         closes, so each pointer has one read in flight            record of its previous step, so a window
         and the three pointers of a bank collide at               closes on its own word, the word is freed at
         every step, giving 0.75 to 0.78 voxels per                once and the next read is requested in the
         cycle.                                                    same step, giving two reads in flight per
                                                                   pointer.

   R3    Columns 100 to 103 in rows r and r + 1 give     high      A lane pushes at most four matches per cycle,   Bench run bursts (10 to 12 matches
         ten matches in one comparison. A queue of                 limited by the room in its queue, and holds     per comparison).
         depth 8, or 4 after sizing, cannot take them,             the window until all of its matches are         tests/run_queue_depths.sh runs it
         so the common window never advances and the               queued.                                         at MATCH_QUEUE_DEPTH 4 and 16.
         tile hangs.

   R4    Tile A ends with bins 200 and 201, and tile B   high      Every bank of a tile is released when the       Bench run tiles (back-to-back
         holds bins 0 to 2. The banks tagged 200 and               tile's last output bin completes, and bank      tiles, high bins then low bins, no
         201 are never released, bin 2 waits for a                 tags carry a tile parity bit.                   idle cycle between).
         bank, output bin 1 waits for bin 2, and both
         links stop. Tags can also alias between tiles.

   R5    A FIFO read lands on a single head register     medium    A three-beat prefetch stage sits between the    Bench run fifo (260 beats held
         two cycles after it starts, so safe reads run             macro pairs and the head, and reads are         with map_ready low, then drained
         at one beat per three cycles, and map_ready               started against its credits. Beats bypass the   at one beat per cycle in order).
         low one cycle in ten holds the rate near 0.7.             macros only while the macros and the reads in
         A bypassed beat can also pass one still in the            flight are empty (write rule revised in S3).
         macros.

   R6    With a synchronous reset behind a two-flop      high      Every handshake output is gated by its          Bench run resets.
         synchronizer, vox_ready and map_valid stay                domain's synchronized reset and falls just      tests/reset_xsim.sh (four-state
         high for up to three edges after rst_n falls,             after the second edge of the reset. The pin     reset simulation).
         and axil_rvalid or axil_bvalid stays high into            must stay low for at least three edges. The
         aresetn.                                                  asynchronous-clear synchronizer of the first
                                                                   fix was withdrawn (S4).

   R7    Bin 10 holds five records. Its last word        high      Bit 31 of a stored record is a slot-valid       Bench run errors (bins not a
         carries one record and three stale slots,                 flag. Dropped records and unused slots are      multiple of four, duplicate and
         which the pointer reads as voxels 101 to 103.             stored with it clear and keep their place. The  out-of-order records in mid-beat,
         A duplicate key dropped in mid-beat shifts the            index is the arrival position, dropped records  every index checked).
         later records, so base index plus slot no                 included.
         longer gives the arrival index.

   R8    Drop counters and sticky bits on aclk miss a    medium    Counters and sticky bits are registers on the   Bench runs errors (drops on
         one-cycle core event at a core edge that aclk             core clock, read from the AXI side. A write     consecutive core cycles at both
         does not sample, and a one-cycle AXI write                reaches the core as one pulse of one core       aclk phases, exact counts, a CLEAR
         acts twice in the core.                                   cycle.                                          that acts once) and registers.

   R9    Bins of 16 rows of 8 voxels alternate with      medium    None. Three pointers per single-port bank and   Bench run alternating (rate
         bins of 16 rows of 64. Every 64-voxel bin is              nine pointers are required, and the             printed).
         read in full three times through one port for             half-offset scheme that was proposed would
         each output bin that uses it, which holds the             remove four of them. The plan derives the
         rate to 0.75.                                             bound, and the rate is a characterized limit
                                                                   with its cause.

   R10   The cell limit of 100,000 lets synthesis hold   low       The limit stays a ceiling of twice the          Placed-instance count script in
         150,000 cells. No reset crossing is named, so             estimate, because synthesis settings alone      CI. Crossings check of the
         an SDC that gives rst_n an input delay could              move the count by half, and the placed count    sign-off run.
         hide a reset that skips its synchronizer.                 is held near 50,000 by the project's script.
                                                                   The sign-off configuration names rst_n and
                                                                   aresetn as reset crossings in func, with
                                                                   entries of their own for shift and capture,
                                                                   and the SDC bounds them with set_max_delay.

   R11   About half the voxels carry 12.9 entries and    medium    The plan derives the bound. Windows whose       Bench run clustered (rate
         the rest none (mean 5.9). The dense part                  lanes have no source row advance as fast as     checked against its floor of
         saturates the map link for about 822 beats, so            pointer (0, 0) delivers output words, the       0.6729), envelope
         the rest must pass at about 2 voxels per                  row index passes rows below a target (U2),      (clustered_pairs, checked at 0.8).
         cycle, or the rate falls to about 0.66.                   and MATCH_QUEUE_DEPTH is chosen with this
                                                                   case in view. The tile meets the target at
                                                                   0.806, although a pointer passes the sparse
                                                                   words of its target row at columns below the
                                                                   window one per cycle (plan, section 10).

   S1    Repeated groups of three bins of 16 rows, with  high      None built. Letting the three pointers of a     Bench run alternating (RATE
         rows of 8, 64 and 8 voxels. Every output bin              bin share one read of each source row, matched  stripes).
         is or adjoins a 64-voxel bin, which its three             against three output rows together, would
         pointers each read in full through one port,              remove the bound, but it changes the pointer
         so every output bin takes 768 cycles and the              architecture. The case is an open miss with
         rate is about 0.56.                                       its cause.

   S2    One tile-parity bit. Tile A (parity 0) is       high      The writer holds the first record of tile n+2   Bench run tiles (empty and short
         still producing output when an empty tile B               until the last map beat of tile n has been      tiles sent while map_ready is held
         and then tile C arrive. Tile C's banks carry              transferred and its banks are released, empty   low).
         parity 0 again, so tile A's pointers can take             tiles counted, so at most two tiles are in the
         a bin of tile C as their own neighbor bin.                block.

   S3    The FIFO is empty and map_ready is low when     high      A beat bypasses into the head or any free       Bench run fifo.
         three beats arrive. The first goes to the head            prefetch slot only while the macros and the
         and the second into the empty prefetch stage.             reads in flight are empty. Otherwise it is
         The third may neither bypass (the stage is not            written to the macros in any cycle in which no
         empty) nor be written (the stage is not full),            read starts. Reads have priority once the
         so the macros are never written and the block             macros hold data.
         stops taking voxels after a short stall.

   S4    rst_n falls at any point of a core cycle. The   high      Ordinary two-flop synchronizers, so assertion   Bench run resets.
         asynchronous-clear synchronizer passes the                and release are both clocked. Flop resets and   tests/reset_xsim.sh. Crossings
         fall at once, on untimed paths, to the                    handshake gating come from the synchronizer     check of the sign-off run.
         synchronous resets and the handshake gating of            output on timed paths, only the first stage
         running logic, so at the next edge part of the            sees the raw pin (set_max_delay), and
         logic takes reset and part does not.                      test_mode bypasses the synchronizer.

   D1    The requirements describe a row buffer of two   high      Four words per pointer. This deviates from the  Bench run workload (0.800 in the
         words per pointer. A pointer's loop from a                requirements' description of the row buffer,    sign-off run at 43954f1) and
         read to the release of its word takes four                not from a target (the plan, sections 3.3 and   dense.
         cycles, so two words deliver at most half a               9.4).
         word per cycle, and the workload ran at 0.68
         voxels per cycle against 0.885 with four
         words.

   T1    Icarus builds the revised RTL with 98 errors:   high      Loops that index packed arrays twice became     tests/reset_xsim.sh (four-state
         a macro write-data register driven by a                   generate loops or single selects, and every     reset simulation, part of make ci).
         process and by continuous assignments, and                write-data bit has one process (T2).
         loops that index a packed array by two loop
         variables. The four-state reset simulation
         cannot run.

   T2    Bits 30:27 of each bank slot are always         medium    Every bit keeps its register in kmb_sram_pair,  Scan shift simulation through
         written as zero, and the revision gave them no            and synthesis maps the pairs' registers to      every chain on the final database;
         register at the bank macros, so 64 macro                  library flops before it optimizes (plan,        "macro inputs without scan flop" of
         inputs have no scan flop in test.                         section 5.2).                                   the floorplan check, seen to miss
                                                                                                                   91 such pins before the fix.

   T3    kmb_row_compare was written into the file of    low       kmb_row_compare has a file of its own.          Listed in the design's file list.
         kmb_row_pointer, against one module per file.

   T4    Three rows of 64 aligned voxels in bin 5.       medium    None in this revision. Loading the three        Not covered by a project test. A
         Pointer (0, 0) is granted word 0 in cycle 0,              window copies from the landing word would put   directed run of the review read 5
         the word lands in its row buffer in cycle 2,              the macro's 240 ps, the bank select and the     cycles for pointer (0, 0) and 3
         loads the next-window register in cycle 3 and             fanout to 36 comparator inputs in one cycle.    for pointer (0, +1), in the frozen
         the three window copies in cycle 4, and the               The miss stands in the pending list with its    and the revised RTL.
         lanes first compare it in cycle 5, against                figure. The dependent read of a neighbor
         the three cycles of the requirements. The                 pointer still starts four cycles after its
         frozen RTL has the same two stages.                       read.

   T5    Generic synthesis of the comparator array       medium    Fixed after the fifth pass. pending and         Bench, coverage and mutants of
         removes 192 of its 1,291 flops: bits of                   pending_source are stored for the used          signoff on the changed RTL. The
         pending and pending_source that only hold                 candidates only, with the carry code only       rtl check passes on the sixth
         zero (unused candidates and source bits), the             where a carried record can be the source.       pass's stitched placement and on
         equal center_low and center_high, and                     center_low and center_high are one register,    its final database (make signoff
         carry_valid of lane (0, 0), which is 1 from               taken_lead is lead rotated back by one, and     at 8db654d). On the fifth pass's
         its first step. In the compactor, lead[2] and             a match queue stores the rank of an entry's     final database it had failed, with
         taken_lead[1] are one flop.                               offset code among the codes that reach it       19 registers of the RTL without a
                                                                   (plan, section 3.4). carry_valid stays, since   partner (center_high, entry bit 34
                                                                   synthesis keeps it (T7).                        of queue 5 and bit 35 of queue 4).
                                                                                                                   A generic Yosys run of the review
                                                                                                                   found no constant or merged
                                                                                                                   register outside the macro pairs.

   T6    A tile of four voxels in one row gives six      low       The two sentences of the plan were corrected    Plan text only. Bench run tiles
         entries, sent as one full beat with the last              (sections 3.4 and 3.5), and the host rule's     checks the entries and the last
         flag, while the plan said that such a tile                comment in kmb_comparator_array with the T5     flag of every tile.
         ends with an empty last beat. The plan also               change. Both behaviours are allowed by the
         said that a lane asks for a host when its                 interface specification (section 4.4).
         matches exceed the room in its own queue, and
         the RTL asks above four matches.

   T7    The writer keeps the records of a row in        low       None in this revision. Synthesis cannot prove   Not covered by a project test.
         rising column order, so in lane (0, 0) the                these values from the RTL, so the registers
         source of each candidate follows from its                 stay and the rtl check pairs them. Forming
         index, candidate 11 is never found, and the               the center lane's sources from the candidate
         carry code of candidates 3, 6 and 9 is zero in            index, with an assertion of rising columns,
         the other lanes: 47 flops that hold fixed                 and removing carry_valid are left to a later
         values in operation. carry_valid of lane                  revision.
         (0, 0) is always masked by window_first where
         it is read.

   T8    The three last-column registers of a block      low       None needed. The synthesized netlist holds      The rtl check of signoff, which
         have the same data and the same enable, so                the 108 last-column flops and the five valid    pairs every register of the RTL,
         only the keep attribute on each copy's                    flags. A generic Yosys run of the pointers      on the final database.
         process holds them apart. Without it a                    keeps the valid flags without the attribute,
         generic Yosys run merges all 72 added flops               since each feeds back its own output.
         back (3,334 enable flops against 3,406).

   T9    The end of an output bin reads the center       low       None in function. The completion of the         valid_copies_equal, and the bench
         copy's valid flag, the one reader of the old              oldest output bin reads copy_valid of the       runs of the review with identical
         flag that was given no load group. The values             center copy, which equals the others.           cycle counts.
         are equal in every cycle.

   T10   A slip in one of the five load or advance       low       Fixed. Assertions load_copies_equal and         The two assertions, run in every
         gates hides from assertions on the registers              advance_copies_equal state that every copy of   bench run. Each fired in run dense
         alone. With window_load[POINTER_LOAD] =                   window_load and window_advance equals copy 1    on a copy of the RTL with one gate
         next_valid, copy_valid[3] keeps its value,                in every cycle.                                 changed (the load of the pointers
         but target_load rises while a window is held                                                              without its advance term, and the
         and the pointers compare against the next row.                                                            advance of copy 2 without the
                                                                                                                   lanes' done flags).

   T11   A new comment pointed to a section that does    low       Fixed in the comments and the layout of the     Reading only.
         not exist, and the array's idle assignment                array.
         kept the padding of the removed line.

   U1    64 bins of one row of 8 voxels each. An output  high      Output bins overlap in the pointers: at most    Bench run envelope (thin_one_row,
         bin ends only when its last window has left               two are open, and each pointer group moves to   thin_two_rows and thin_spread,
         the lanes, the next is then found and started,            the newest bin once it has read what the        each checked at 0.8; all three
         and every pointer reads its bank from word 0,             oldest needs of it. Words and windows carry     fail on the RTL of 6a2ea56).
         so each bin of two windows takes about 16                 their bin's number (plan, section 3.3).
         cycles and the tile runs at 0.55.

   U2    16 neighbouring bins with one band of three     high      A row index per bank, built from the bank       Bench run envelope (bands,
         rows of 64 voxels each, the bands of even and             write port, gives the first word of a row,      interleaved, clustered_pairs,
         odd bins at rows 10 and 50. Each pointer                  and a pointer moves its next read there when    each checked at 0.8; all three
         walks its bank from word 0 and passes the                 the word lies ahead (plan, section 3.3).        fail on the RTL of 6a2ea56).
         rows below its target one word per cycle
         through the port of its group, while the
         window advance waits: 0.67. Clustered pairs
         with sparse rows of their own: 0.51.

   U3    A pointer group may move to the next bin only   high      A pointer stops reading after a word whose      Bench runs tiles, workload and
         once it has read all of the oldest bin that               kept records lie beyond the output bin's last   envelope (entries and indices of
         its windows need. A pointer that stops at a               row plus its row offset. A group whose bin has  every tile checked). Assertions
         higher row never ends, and a moved group's                completed drops its buffered words when it      of the window copies.
         buffered words of a completed bin would stand             moves, and words of a completed bin that a
         ahead of the new bin's words.                             pointer holds ahead of the new bin's words
                                                                   leave at one per cycle.

   U4    A full index of 128 rows per bank took 4,096    medium    Each bank lists the first 16 words that add     Bench run envelope (tall_bins,
         flops, and synthesis rose from 108,393 to                 rows, with their last row. Past the last        checked at 0.8), which starts
         139,342 cells, which the locked outline could             entry of a full list a pointer reads from that  more rows per bin than the list
         not take within the flow's starting                       entry's word on.                                holds.
         utilization limit.

   U5    The row-index lookup registers of 0e8640b had   high      Fixed in 67a4d62: the lookup registers are      Gate-level bench of the sign-off
         no reset. Before the first window load a                  reset, and a registered lookup counts only      run, which failed on both netlists
         present group could take an unknown jump                  while its bin is open.                          of 0e8640b; the RTL bench does not
         (random at power-up), and bin numbers repeat                                                              see unknown values.
         modulo four, so a lookup could alias a bin
         four starts back.

   ====  ==============================================  ========  ==============================================  ==================================
