=======================
Otter-CRE specification
=======================

1 Function
==========

Otter-CRE is one collective reduction slice of the NIC, hardened as the flat block ``otter_cre`` in ASAP7
at 800 MHz. It takes chunks of 32 BF16 or OCP FP8 elements from a 256-bit AXI4-Stream input and matches
each chunk to its collective and offset in a slot table. Each element is converted exactly to FP32 and
added into a partial sum held in SRAM. When the last expected contribution to a chunk has been added, the
32 sums are rounded to the chunk's format and sent on a 256-bit AXI4-Stream output. Configuration and
status are reached over a daisy-chained register ring that runs on its own clock.

Besides its standard cells (section 11), the block contains eight ``fakeregfile_128x64`` macros of 128
words by 64 bits, each with one read port and one write port. Its units are listed below in data-flow
order.

=======================  ==========================================================
Unit                     Function
=======================  ==========================================================
``cre_in``               Ready, probe, framing check, abort drain, row unpacking
``cre_slot_table``       Search by {collective, offset}, allocation, counts
``cre_row_issue``        Row address, bank read, forwarding match
``cre_lane`` (8)         Upcast, operand select, three-stage FP32 adder
``cre_fp32_add``         IEEE 754 binary32 addition
``cre_sram_1r1w`` (8)    Wrapper of one ``fakeregfile_128x64``
``cre_send``             Send queue, bank read scheduling, packing, output buffer
``cre_round`` (8)        Rounding from FP32 to the chunk's format
``cre_regs``             Collective table, control, abort, status, counters
``cre_ring_node``        Ring frames, hop-count addressing, handshake to the core
``cre_sync``             Two-flop synchronizer
``cre_reset_sync``       Reset synchronizer
``cre_clock_gate``       Wrapper of the kit's integrated clock gate
=======================  ==========================================================

Ports, stream formats, ring frames and registers are specified in Otter-CRE interface.


2 Throughput and data organization
==================================

2.1 Throughput
--------------

The NIC reduces 400 Gb/s of BF16 traffic over four slices, so one slice must absorb 100 Gb/s. A BF16 chunk
holds 32 x 16 = 512 bits. The eight lanes add one row of eight elements per cycle, so the four rows of a
chunk take 4 cycles, which is 5 ns at 800 MHz. One slice therefore absorbs 512 bits / 5 ns = 102.4 Gb/s,
2.4% above the need. An FP8 chunk of 256 bits takes the same 4 cycles. The 900 MHz grade (release 1.2)
absorbs 115.2 Gb/s in the same 4 cycles.

The input beat is 256 bits wide. A BF16 chunk is two beats and an FP8 chunk is one, so at full rate the
input carries a BF16 beat every 2 cycles or an FP8 beat every 4 cycles.

2.2 Rows, lanes and banks
-------------------------

A chunk is processed as four rows of eight elements, and lane i adds element 8r + i of row r. A slot holds
the 32 FP32 partials of one chunk, which are four rows of 256 bits. Row r of slot s is stored in bank
group r[0] at the 7-bit word address {s[5:0], r[1]}. Macro j (0 to 3) of a group holds lanes 2j (bits
31:0) and 2j + 1 (bits 63:32) of the row. The placement of the four rows of a slot is shown below.

=====  ==========  ===============
Row    Bank group  Word address
=====  ==========  ===============
0      0           {s[5:0], 1'b0}
1      1           {s[5:0], 1'b0}
2      0           {s[5:0], 1'b1}
3      1           {s[5:0], 1'b1}
=====  ==========  ===============

The banks hold 2 groups x 4 macros x 128 words = 1,024 words of 64 bits, which is 2,048 partials, two per
word. Each group holds two rows of each slot, and 64 slots x 2 rows = 128 words fill each macro exactly.
Consecutive rows of a chunk alternate between the groups, so row issue reads each group every other cycle
at most and leaves the other group's read port to the send path.


3 Row pipeline
==============

3.1 Acceptance
--------------

``s_axis_tready`` is driven from a register. It is held high while no beat is offered and the block can
take one, and it falls in the cycle after each acceptance. ``s_axis_tvalid`` reaches the ready register
through one gate, which lets the ready fall at once, and it is the one stream input that is not registered
first (section 6.2). Every other input goes straight to a register. The sideband (tuser and tlast) is
registered in every cycle, with tvalid, and the beat registers load on the registered ready. The block
therefore sees an acceptance one cycle after its edge.

While at least one slot is free, the first beat of a chunk is accepted before its lookup. The free-slot
flag is a register, and it is correct at each acceptance because first beats are accepted at least 4
cycles apart and a lookup allocates at most one slot. The beat and its sideband are registered at the
acceptance edge E0. The slot-table search, the framing check and the slot update run in the following
cycle, and their result is registered at E1. A miss on this path always finds a free slot.

When no slot is free, the registered sideband of the offered first beat is searched without an update.
This search is the probe. Its result is registered, so ``s_axis_tready`` rises one cycle after the probe
and the beat is accepted at the next edge. The probe lets the beat in when it hits an open slot, and also
when the beat needs no slot because the table would drop it, because it has a framing error or because its
format is 3. Such a beat is accepted and then dropped or discarded (section 4.1). The result is kept until
that beat is accepted. AXI4-Stream holds an offered beat stable, nothing else is accepted in between and
an abort takes the beat before it frees slots, so a hit, a format mismatch, a framing error and format 3
still hold at the lookup. The probe reads the sideband register, which holds the offered beat's tuser from
the first cycle after CONTROL.enable rises, because it loads in every cycle. A count of 0 can change in
between, when a write to COLLECTIVE takes effect after the probe. The lookup therefore drops a miss that
finds no free slot, which only a beat let in for a count of 0 can be. The free-slot flag and the
registered lowest free slot come from the same cycle, so a lookup allocates only when a slot is free, and
a slot freed in between is opened with the count of the lookup's cycle. A probe that misses keeps the
ready low and is repeated until a slot is freed. An accepted beat is therefore not held for a slot.

Two beat registers are used alternately, because a beat must be kept until its last row issues. A first
beat is accepted at least 4 cycles after the previous first beat, and any beat at least 2 cycles after
the previous beat, so a BF16 second beat comes 2 cycles after its first beat at the earliest. Row k of a
beat accepted at edge T issues at T + 2 + k. A second beat that comes later delays only its rows. A row
issues when its beat is held, and no stage of the pipeline stalls.

3.2 Stages
----------

Edges are counted from the acceptance of the chunk's first beat at E0, and r is the row (0 to 3). The
stages of one row are listed below.

========  =================  ==========================================================================
Stage     Edge               Work
========  =================  ==========================================================================
IN        E0                 First beat, tuser and tlast registered
LK        E0 to E1           Lookup, framing check and slot update, result registered at E1
RA        E2 + r             Row issued: element, format and one-hot operand select registered per
                             lane, bank read address sampled by the macro
OP        E3 + r             Operand registers: upcast element, and partial from bank read data, the
                             A3 register, the WB copy or -0.0
A1 to A3  E4 + r to E6 + r   Three-stage FP32 adder, sum in the A3 register
WB        E7 + r             Macro samples the write of the A3 register, WB copy loads the same value
========  =================  ==========================================================================

3.3 Latency
-----------

Row 3 of an FP8 chunk is written at E10, which is the specification's limit of 10 cycles from acceptance to
write-back. The second beat of a BF16 chunk is accepted at E2 at the earliest, and its rows 2 and 3 issue at
E4 and E5 and are written at E9 and E10. A later second beat delays its rows, and each row is still written
at most 10 cycles after its beat was accepted. The schedule at full rate is shown below for both formats. It
repeats every 4 cycles, and rows without a chunk number belong to chunk n.

=====  ==========================================  ==========================================
Edge   BF16                                        FP8
=====  ==========================================  ==========================================
E0     Beat 0 of chunk n accepted                  Beat of chunk n accepted
E1     Lookup result registered                    Lookup result registered
E2     Beat 1 accepted, row 0 issued               Row 0 issued
E3     Row 1 issued                                Row 1 issued
E4     Beat 0 of chunk n + 1 accepted, row 2       Chunk n + 1 accepted, row 2 issued
       issued
E5     Row 3 issued                                Row 3 issued
E6     Row 0 of chunk n + 1 issued                 Row 0 of chunk n + 1 issued
E7     Row 0 of chunk n written                    Row 0 of chunk n written
E10    Row 3 of chunk n written                    Row 3 of chunk n written
=====  ==========================================  ==========================================

Two assertions in the RTL guard the pipeline. One flags a bank read of a row that is written at the same or
the next edge (R1), and the other flags a row that takes more than 10 cycles from its beat's acceptance to
its write-back (R8).

3.4 Forwarding
--------------

The acceptance pacing of section 3.1 puts two contributions to one row at least 4 cycles apart, and this
distance d is counted between their RA edges. Distances of 4, 5, 6 and more all occur in normal traffic.
Two chunks to one key that are accepted as early as allowed give 4 for each row, and any pause of the
sender gives a larger distance.

The earlier row is written at its RA edge + 5, and the later row samples its read address at the earlier
RA edge + d. At d = 4 the read would come one edge before the write, and at d = 5 at the same edge, so both
distances take the sum from a register. The source of the earlier sum for each distance is given below.

==================  ============================================  ===============
Distance d          Earlier sum during the later row's OP cycle   Select
==================  ============================================  ===============
4                   A3 register                                   a3
5                   WB copy register                              wb
6 or more           Bank, written one edge or more before the     bank0 or bank1
                    read address is sampled
First contribution  None, the element is added to -0.0            zero
==================  ============================================  ===============

The match is made in the issue cycle against the (slot, row) addresses that sit in stages A2 and A3 during
that cycle, because these rows are in A3 and the WB copy one cycle later, when the operand is selected. The
result is registered as a one-hot select {zero, wb, a3, bank1, bank0} and copied once per lane, so each
copy drives 32 operand multiplexer bits rather than 256. A matched row or a first contribution makes no
bank read. Adding an element to -0.0 returns it unchanged, including +0 and -0.


4 Slot table and send path
==========================

4.1 Lookup
----------

The lookup key is {collective, offset}. A hit on an open entry adds 1 to the arrived count. A miss
allocates the lowest free slot, takes the expected count of the collective from the collective table, and
sets the arrived count to 1. The expected count is held in the slot, so a later ring write of the
collective table affects only slots allocated after it. The contribution that makes the arrived count equal
to the expected count is the last. Its entry closes at once and can no longer be found, so a later chunk
with the same key allocates a new slot. The closed slot waits for the write-back of row 3 of that last
contribution and then enters the send queue.

A chunk is dropped without any slot change when its format is 3, when it misses and its collective has an
expected count of 0, or when its format differs from that of the open slot it hits. An expected count of 0
therefore drops a chunk only when it would allocate a new slot. A hit on an open slot continues with the
count captured at allocation. The rows of a dropped chunk are not issued. A first beat whose tlast does not
fit its format is a framing error and is not looked up. The counting and discarding of these beats is
specified in Otter-CRE interface, Chunk input stream.

4.2 Send
--------

The send queue holds slot numbers in completion order, which is the order of the row 3 writes of the last
contributions. The send path reads the four rows of the head slot, one per cycle and lowest readable row
first. Each read uses the bank group that row issue does not use in that cycle, or either group in a cycle
with no row issued. An issued row claims its group even when it makes no bank read (a forwarded row or a
first contribution). Row issue always has priority, so a send never stalls the input. At full input rate
row issue alternates between the groups, so the send path finds a free group in each cycle and takes 4
cycles per result, which matches the input rate.

Each row read is rounded by eight ``cre_round`` units and packed into the output buffer. The buffer holds
four beats, and the output register at the port holds one more. A send starts only when the one or two
beats of its result fit in the four buffer beats, and it takes their credit at the start. A slot is freed
after its fourth read. The highest result rate is one BF16 result of two beats every 4 cycles, which is
half the output's beat rate. A send needs room for its own beats only, so it starts while the previous
result drains. A two-beat buffer would make each BF16 send wait for both entries, and the send queue would
then grow until the table filled and stalled the input.

4.3 Table full and abort
------------------------

A miss with no free slot holds ``s_axis_tready`` low until a slot is freed. The sender must therefore keep
at most ``SLOTS`` chunks open, or the input stops until an abort frees slots.

An abort of one collective is requested by a ring write. While it is pending, no new first beat and no
beat of a chunk being discarded is accepted, and no probe runs. An owed BF16 second beat is still
accepted, and so is a first beat whose probe result was registered before the abort. The ready register
takes a pending abort in place of CONTROL.enable for these two beats, because the abort waits for them and
enable at 0 would otherwise hold them, and the ring with the ABORT write, for ever. The open slots of the
collective are freed, and the abort is reported done in the same cycle, once no beat can be accepted at
the next edge, no second beat is owed, no probe result is held, and no row is scheduled or in flight. If
the sender never sends an owed second beat, the abort waits. Acceptance then resumes if CONTROL.enable is
1. Slots that have already closed are sent normally. A pending abort survives a ring reset, because the
register file keeps the request until the abort is done.


5 Arithmetic
============

The model and the RTL agree bit for bit. The conversion to FP32 is exact for all input formats. A BF16
element becomes the upper half of the FP32 word with a lower half of zero. E4M3 (bias 7, subnormals, no
infinities, maximum 448, NaN S.1111.111) and E5M2 (bias 15, subnormals, infinities, NaN with exponent 11111
and a nonzero mantissa) convert finite values and subnormals exactly, and E5M2 infinities become FP32
infinities. A NaN of either FP8 format becomes the canonical NaN 32'h7FC0_0000.

``cre_fp32_add`` is an IEEE 754 binary32 addition with round to nearest even. Subnormal inputs and results
are kept without flushing, and an overflow rounds to infinity. Any NaN result is 32'h7FC0_0000, whether
it comes from a NaN input or from the sum of infinities of opposite sign. An exact zero result is +0 for
x + (-x) and -0 for (-0) + (-0).

``cre_round`` converts each FP32 sum to the chunk's format with round to nearest even and keeps
subnormal results and the sign of a zero. The special cases of each format are listed below.

=======  ================================================  ============
Format   Overflow and infinity                             NaN
=======  ================================================  ============
BF16     Rounds to infinity                                16'h7FC0
E5M2     Saturates to +57,344 (8'h7B) or -57,344 (8'hFB)   8'h7E
E4M3     Saturates to +448 (8'h7E) or -448 (8'hFE)         8'h7F
=======  ================================================  ============

In a saturating format, any magnitude that rounds above the largest finite value gives that value with
the sign of the sum, and so do the FP32 infinities. An E5M2 result is therefore never an infinity. Every
E5M2 magnitude from 57,344 up gives 57,344, including the tie at 61,440, which round to nearest even would
otherwise carry up to 65,536. Below 57,344 the rounding is the same as without saturation.

E5M2 saturation was introduced in release 1.1. The earlier behaviour is given below.

=======  ==========================================================================================
Release  E5M2 result of a magnitude that rounds above 57,344, or of an FP32 infinity
=======  ==========================================================================================
1.0      Infinity of the same sign (8'h7C or 8'hFC), so every magnitude from 61,440 up overflows
1.1      Saturation to 57,344 of the same sign (8'h7B or 8'hFB)
1.2      As release 1.1 (the 900 MHz grade)
=======  ==========================================================================================


6 Timing budget
===============

6.1 Stage budget
----------------

Each stage is one cycle of ``clk``. The logic and wire of a stage get about 1,000 ps at the slow corner
(SS, 0.63 V, 100 C) at 800 MHz and about 900 ps in the 900 MHz grade (release 1.2), derived below from
the kit's slow Liberty for LVT scan flops at a clock slew of 20 ps and a load of about 4 fF. The OCV
allowance is 5% of a clock and data path of about the period. The cell figures are estimates.

==================================  ========  ========
Item                                800 MHz   900 MHz
==================================  ========  ========
Clock period                        1,250     1,111
Setup uncertainty                   -40       -40
Clock to output                     -85       -85
Setup                               -15       -15
Scan multiplexer in the flop        -20       -20
OCV, 5% of clock and data paths     -60       -55
Left for logic and wire             1,030     896
==================================  ========  ========

The critical path of each stage is listed below. The macro figures come from a typical-only model of
``fakeregfile_128x64`` (218 ps from clock to read data, 50 ps setup), so they are estimates.

==========  ===========================================================================================
Stage       Critical path
==========  ===========================================================================================
LK          Compare of 64 keys of 20 bits, hit and lowest-free encode, count update, result register
RA          Compare with the two addresses in A2 and A3, one-hot select register per lane, bank read
            address to the macro pins
OP          Macro read data (218 ps in place of a flop's 85 ps) to the lane, 5:1 one-hot multiplexer and
            operand register, which leaves about 900 ps. The A3 to operand loop uses the same multiplexer
A1 to A3    One third of the FP32 addition each
WB          A3 register to the macro write pins (50 ps setup) and the WB copy
Send        Macro read data, ``cre_round``, packing, output buffer register
==========  ===========================================================================================

6.2 Port budgets
----------------

The receive parser and the transmit scheduler exchange the streams with the block unsynchronized and are
balanced to the same clock latency, so the insertion delay does not reduce the port budgets. What is left
inside the block is the period less the outside budget and the 40 ps setup uncertainty. ``s_axis_tvalid``
is the one input that is not registered first. It reaches the ready register through one gate, so that the
ready falls in the cycle after an acceptance, and the inside share (650 ps at 800 MHz, 511 ps at 900 MHz)
holds that gate and the flop's setup. The budgets and the rules that meet them are given below for both
grades. The outside budgets are the same in ns in the 900 MHz grade, because the receive parser and the
transmit scheduler keep their own delays, so only the inside share shrinks with the period.

=================  ===========  =========  =========  ========================================================
Port group         Outside      Inside,    Inside,    Rule inside
                                800 MHz    900 MHz
=================  ===========  =========  =========  ========================================================
Chunk input        560 ps       650 ps     511 ps     tdata, tuser and tlast go straight to registers. The
                                                      beat registers load on the registered ready, so no pin
                                                      drives an enable
``s_axis_tvalid``  560 ps       650 ps     511 ps     Its own register, and one gate to the ready register
``s_axis_tready``  560 ps       650 ps     511 ps     Driven from a register
Result output      500 ps       710 ps     571 ps     All outputs come straight from registers
``m_axis_tready``  500 ps       710 ps     571 ps     Feeds only the control of the output buffer and
                                                      register
Ring               5.0 ns       4.96 ns    4.96 ns    Registered at the pins (``ring_clk``, 10 ns)
Scan in shift      5.0 ns       4.96 ns    4.96 ns    Registered at the pins (10 ns shift clock)
=================  ===========  =========  =========  ========================================================


7 Clocks, resets and scan
=========================

7.1 Clocks
----------

The two clocks of the block are listed below. They are asynchronous to each other.

============  ==========  ========  ======================================================================
Clock         Frequency   Period    Clocks
============  ==========  ========  ======================================================================
``clk``       800 MHz     1.25 ns   All registers except those of ``cre_ring_node`` (900 MHz and
                                    1.111 ns in release 1.2)
``ring_clk``  100 MHz     10 ns     ``cre_ring_node``
============  ==========  ========  ======================================================================

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1. Only the register handshake and the reset
synchronizers cross between the domains. One request at a time crosses by a four-phase level handshake.
Address, data and the write flag are held stable while the request is 1, and response data and status are
held stable while the acknowledge is 1. The core end of the handshake is held in reset while either reset is
asserted, through its own reset or a synchronized copy of ``ring_rst_n``. The ring end is reset by
``ring_rst_n``. While a synchronized copy of the core reset is low, the ring end raises no request and
answers its access with status 1.

7.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each is synchronized in its own
domain by ``cre_reset_sync`` (two flops, two cycles to assert and two to release). The core reset is then
distributed synchronously through one register per region, for the input, the slot table, row issue, the
send path and the register file. The ring domain's only reset synchronizer is the one inside
``cre_ring_node``, and its output resets the node directly. No flop has an asynchronous reset, because the
kit's scan flops have none, so both clocks must run while a reset is asserted and both resets must be
asserted at power-up. Datapath registers have no reset. The distributed reset is part of the enable of
every clock gate over registers with a reset, so a gated register is cleared like any other. What each
reset alone clears is given below. The outcome at the ports and registers, including ring accesses in
flight and the minimum reset pulse, is given in Otter-CRE interface, Resets.

===============  ==========================================================================================
Reset            Clears
===============  ==========================================================================================
``rst_n``        Collective table, CONTROL, counters, pending abort, slot table, send queue, output buffer
                 and output register control, pipeline control, and the core end of the handshake
``ring_rst_n``   Ring node with any frame and access it holds, and the core end of the handshake (a
                 pending abort is kept)
===============  ==========================================================================================

7.3 Scan
--------

Scan is full and is inserted after synthesis. The flops are replaced by scan flops after the floorplan and
stitched by location after global placement into nine chains. Chains 0 to 7 are in the ``clk`` domain, from
``scan_in[k]`` to ``scan_out[k]``, and chain 8 is in the ``ring_clk`` domain, so no chain needs a lockup
latch. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread. ``scan_en`` drives all scan enables
and the SE pins of all clock gates. The memory wrapper holds the macro's read and write enables low while
``scan_en`` is 1, because the shifted address and enable registers would otherwise read and write one
address at the same edge about once in 512 cycles. Release 1.4 ties the SE pins of its sixteen macro clock
gates low and stitches the chains again after the clock tree (section 9.7).


8 Clock plan
============

The clock enters at the middle of the south edge. The tree builder builds the whole core tree from there,
and the sixteen macro clock pins (``rclk`` and ``wclk`` of eight macros) are then hung on the register tree,
so that they are balanced with the lane flops. Clock gates cover each lane stage, each slot entry and the
stream registers, and the tree builder balances their branches. The limits are 350 ps of insertion delay
and 80 ps of skew at both SS and FF, measured on the routed, extracted database. The insertion and skew
budgets within those limits are set from the first trial tree. In release 1.4 each macro clock pin is
driven by a clock gate of its own, which is hung on the tree one gate delay ahead of the lane flops
(section 9.7.3).


9 Floorplan
===========

9.1 Arrangement
---------------

The floorplan follows the data from west to east. Lane-pair tile j holds lanes 2j and 2j + 1 between macro
j of group 0 and macro j of group 1. The macro of group 0 is mirrored so that its pins face east, and the
macro of group 1 has its pins facing west, so both face the lanes. The four tiles form a two by two block at
the centre, with tiles 0 and 1 in its west half and tiles 2 and 3 in its east half. Each macro column is
then two macros high, and the two middle columns stand back to back. The macro columns are listed below
from west to east.

=======  ============================  ==============
Column   Macros                        Pins face
=======  ============================  ==============
1        Group 0, macros 0 and 1       East
2        Group 1, macros 0 and 1       West
3        Group 0, macros 2 and 3       East
4        Group 1, macros 2 and 3       West
=======  ============================  ==============

The floorplan fixes the macros and the pins, and the placer then places the standard cells by timing
without fences. In the final layout of run r05 the stream input registers line the west edge, with the slot
table and row issue spread along the north edge above the west tiles. The lanes fill the rows south of the
tiles and the channels between their macros. The send path and the output buffer line the east edge. The
ring node, the reset synchronizers and the clock entry sit along the south edge, and the register file
forms a column between the two west tiles and the ring node. The picture below shows this placement, with
the cells coloured by unit and each macro labelled by its group and index. It is generated by
``make floorplan-picture``.

.. image:: floorplan.png
   :width: 360

The macros block M1 to M4, so signals cross them on M6 from east to west and on M5 and M7 from north to
south.

9.2 Outline
-----------

A macro is 8.36 um wide and 33.6 um high, so a column of two is 67.2 um high and the four columns take
33.4 um of width. The eight macros cover 8 x 8.36 x 33.6 = 2,247 um². Utilization counts cells and macros
against the core area, and the core is sized for 54% at the start of placement.

The outline is derived from the netlist frozen at commit d7db934. Synthesis with ``SLOTS`` = 64 gives
28,002 standard cells of 4,310 um² (section 11), so the core at 54% is (4,310 + 2,247) / 0.54 = 12,142 um²,
a square of 110.2 um. Rounded to the placement grid the core is 110.16 um square at 54.03%, and a ring of
2.16 um for the power grid and pins gives the die. A square outline meets the limit of 1.3:1 with room, and
the tile block of 67.2 um leaves about 43 um of height for the south and north rows of logic.

The plan started from an estimate of 52,000 cells at 0.09 to 0.10 um² each, which would have given a core
of about 13,420 um², some 116 um square. The synthesized design is smaller (section 11), and the outline
follows the synthesized figures rather than the estimate.

The outline is frozen with the RTL. The die and core boxes below are fixed figures of the floorplan
settings, and the floorplan stage reports the utilization of any later netlist against them. It warns
when the start is more than one point off 54% and stops above 58%, where the cells no longer fit. The
frozen netlist grows from 54% to 65% by the end of the flow, so a start above 58% would end above the
placer's target density of 70%. Later RTL changes need a reason from a report, a review or a failing test.
The die area is the block's area goal of at most 13,106 um².

=====================  ===========================
Figure                 Value
=====================  ===========================
Die                    114.48 x 114.48 um
Die area               13,106 um²
Core                   110.16 x 110.16 um
Core area              12,135 um²
Aspect ratio           1.00
Utilization            54.03% at the frozen netlist
=====================  ===========================

9.3 Pins
--------

The stream pins are spread over M4 and M6 along the middle 80% of the west and east edges, about 88 um
of each, so that the 281 pins of an edge meet the rows of input and output registers without crowding
the tracks at one point. The ring, reset, clock and scan pins are on the south edge.


9.4 900 MHz grade
-----------------

Release 1.2 is laid out in the same die, core, rows and pins as release 1.0, so the top can take either
grade in one place. Inside the core the grade may move the macro block away from the centre (the setting
``macro_block_offset``, in x and y) and widen or narrow the lane channels (``lane_channel_width``). The
tile order, the orientations that face each macro's pins to its lanes, the stacking of each column and
the back-to-back middle columns stay, because they follow from the data flow of section 9.1. The
floorplan check reads the grade's arrangement from its own settings (``grade/g900.tcl``) and holds both
grades to the common rules of the specification: macros fixed, on the grid and inside the core,
keep-outs, pin sides, signal layers, aspect ratio and the frozen outline.

Nothing moved. The grade's first placement, with the 1.x floorplan and its netlist synthesized at
1,111 ps, met the clock in every path family (run r12). Its worst path at placement was the exponent
compare of a lane's adder (+73.6 ps), which lies inside one lane and does not depend on where the macros
are, and the send path from a macro read to the output buffer had +107.7 ps. A macro or unit move would
lengthen the paths that it does not shorten, so the 1.x arrangement stands.

The grade's netlist fills 54.1% of the core at the start (4,323 um² of cells and 2,247 um² of macros
against 12,135 um²), within one point of the 54% of the frozen outline and inside the floorplan check's
band of 53.5% to 56.0%. Spare cells (section 9.5) add 27.6 um², 0.2 points, and are reported on a line of
their own outside the starting figure. The 1.x flow ends at about 65% with the tree, hold buffers and
fill gaps, and the grade is expected to end within a point of it, below the placer's target density of
70%.

9.5 Spare cells
---------------

The 900 MHz grade carries spare gates for later metal-only ECOs. Their count and mix follow the one
functional ECO so far, release 1.1's patch of 129 cells. Rewritten in inverters, NAND, NOR and AOI/OAI
gates, that patch takes 288 gates, of which 31% are inverters, 25% NAND2, 22% NOR2, 12% NAND3 and 10%
AOI21 or OAI21. The spares are 18 clusters of the 16 gates given below, 288 gates in all, about 0.9% of
the placed cells and 27.6 um².

==================  =================  ====================================================
Gate                Per cluster        Use
==================  =================  ====================================================
INVx2               4                  Inversion, and the constant 1 from the tie net
NAND2x1             4                  Any two-input function with inverters
NOR2x1              3
NAND3x1             1                  Three-input terms
AOI21x1, OAI21x1    1 each             AND-OR and OR-AND terms in one gate
BUFx2               1                  Buffering and hold fixes
XOR2x1              1                  Parity or a compare bit, 3 to 4 NAND gates otherwise
TIELOx1             1                  Low tie for every spare input of the cluster
==================  =================  ====================================================

All spares are LVT, since a patch usually lands on a path with little slack, and none is a flop, so the
clock tree and the scan chains are unchanged. A change that needs a new register therefore cannot be made
as a metal-only ECO of release 1.2; it needs new base layers or must be built from existing registers. Every spare input is tied to its cluster's low tie cell and
every output is left open. The clusters are shared out over bins of a quarter of the core side in
proportion to the placed logic, and cells of the send path and the lanes count three times, so that six
clusters (96 gates) lie within 15 um of the output buffer. Logic lies at most 38 um from a cluster. The
clusters are placed after legalization with every other cell locked, fixed, and marked do-not-touch, so
repair never uses, resizes or removes them, before the clock tree is built.

The checks that the spares could disturb, and how each takes them, are listed below. None of them needs
an exception.

====================================  ==================================================================
Check                                 Effect of the spares
====================================  ==================================================================
Sign-off size                         Bounds the synthesized cells, which have no spares. The placed
                                      count includes them (306 cells)
Sign-off structure, placement         Open outputs and tied inputs, fixed cells in legal sites. Passed
Sign-off equivalence, netlist check   The spares drive nothing, so no compare point sees them. Passed
Sign-off power and IR                 Their leakage (about 2 uW) is counted. Passed
Own equivalence proofs                Placed and final netlists hold the spares; both proved equal
Scan shift, four-state simulation     No spare is a flop, so chains and reset state are unchanged
Floorplan check                       A line of their own, left out of the starting utilization and
                                      counted in the placed utilization
Layout target check                   Counted as LVT cells in the SLVT share
Timing views                          Not seen, since no spare output reaches a port or a register
====================================  ==================================================================


9.6 Metal-only change of release 1.3
------------------------------------

Release 1.3 makes the event counters saturate at 16'hFFFF and puts the metal revision 4'h1 into
CONFIG[15:12] (Otter-CRE interface, sections 5 and 6.2). It is a metal-only ECO of release 1.2's final
layout: every cell, fill included, keeps its place and size, and the change is made only by connecting
spare gates and existing nets and routing them. The same layout serves the 900 MHz and the 800 MHz part.

A counter advances only on a pulse of its clock gate, whose enable is the event, the clearing write or
the core reset. Saturation is therefore made at the enable, and the sixteen next-state functions stay as
they are. A full counter with no clear and no reset pending must get no pulse:

``enable_new = enable_old & ~(full & keep)``, with ``full = (count_q == 16'hFFFF)`` and
``keep = rst_n & ~clear``

Each term already exists in release 1.2's netlist. The next state of bit 15 is formed from bit 15 and the
incrementer's carry into it (the AND of bits 0 to 14), each in both polarities, and from keep, which also
forces the other bits to their cleared value. The patch takes these nets as they are and leaves the
event nets, which come from the input unit on the west side and the send path on the east side, as they
are drawn. The four counters were synthesized into four different gate structures, and the nets that
hold keep and the enable reach up to M5 in some of them. Each counter therefore takes the first of the
forms below whose existing nets all lie on M1 to M4, so that no wire above M4 has to change.

===========  ==========================================================  ======  ==================
Form         Gates (spares)                                              Spares  Counter
===========  ==========================================================  ======  ==================
event        ``keep NAND (event_n | full)``: the enable gate's own       3       RESULTS_SENT
             inverted-event input, a net of one load, is driven anew
             by NOR2(event_n, full) and an inverter
keep         NOR2 gives full from the inverted bit 15 and carry, NAND2   4       CHUNKS_ACCEPTED
             gives ``~(full & keep)``, NAND2 and an inverter gate the
             old enable with it
clear        As keep, with keep made again by a NOR2 from the reset      5       CHUNKS_DROPPED
             register and the clear term
release      NAND2 gives ``~full`` from the true bit 15 and carry, NOR2  4       FRAMING_ERRORS
             with the release term (reset or clear) gives ``full &
             keep``, an inverter and a NOR2 gate the old enable with it
===========  ==========================================================  ======  ==================

Where the form changes the enable, the clock gate keeps its enable wire and the gate that drove it now
drives a new net into the spares. For CONFIG[12] the old data input of the response register, which is
inverted before the register, feeds an inverter spare, and an OAI21 spare gives
``data_old | (select CONFIG & ~write)`` on the register's data input from the CONFIG select flop's QN and
the true write flag.

The patch takes 18 spare gates: seven NOR2, five NAND2, five inverters and one OAI21. The ECO script takes
the spares of each counter, and those of CONFIG[12], from the nearest cluster that still has a free spare
of every type that the group needs, measured from the middle of the cells that it connects, so that a
group's new nets stay in one cluster. Clusters 5, 6 and 7 lie 12 to 21 um from the counters.

Nets gain or lose pins only in the register unit, and no net is drawn again as a whole. A net that gains
a pin keeps its wire and gets a new branch, a net whose driver changes keeps its wire to its loads, and
the new nets are short. Every net with other pins is routed on M2 to M4 and reaches its pins on M1, so
the change may touch M1 to M4 and the vias V1 to V3. M5 to M9, V4 to V9 and the power grid's straps on
them stay as they are, and sign-off's frozen check holds them. M4 is needed, because the reset register's
output and the keep term of the first counter, which every form of that counter uses, already run on M4.

After the change 270 spare gates are left. No spare is a flop (section 9.5).


9.7 Release 1.4: macro clock gating and hold recovery
-----------------------------------------------------

Release 1.4 is a new layout of release 1.3's function, which is release 1.0's RTL with the E5M2 and
counter patches. It is laid out at the 900 MHz grade's constraints in release 1.0's outline and pins, with
release 1.2's floorplan and spare plan, and one layout is signed off for both the 900 MHz and the 800 MHz
part. It makes two changes that release 1.2's reports called for. Clock gates on the macro clock pins
lower the power, and the hold repair is made with fewer buffers. What is seen at the ports and in the
registers is release 1.3's. The review of the plan is given in Otter-CRE design review, section 4.

The RTL change is a third patch, ``eco/macro_clock_gates.patch``, applied after the two released patches.
It changes the memory wrapper only. The new layout settings are in ``grade/power.tcl``, which is read after
the settings of ``grade/g900.tcl``. Each new setting is switched on by release 1.4's settings alone, so
releases 1.0 to 1.3 rebuild byte for byte.

9.7.1 Macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~

Each ``cre_sram_1r1w`` wrapper holds two ``cre_clock_gate`` instances, one for each clock pin of its
macro, and both take the core clock. The gates of one wrapper are listed below.

=========  ================  ===============  ===================================  ============
Macro pin  Gate instance     Gated clock      Enable                               Test enable
=========  ================  ===============  ===================================  ============
``rclk``   ``u_read_gate``   ``read_clk``     ``read_gate_en``, which is           Tied to 0
                                              ``macro_read_en``
``wclk``   ``u_write_gate``  ``write_clk``    ``write_gate_en``, which is          Tied to 0
                                              ``macro_write_en``
=========  ================  ===============  ===================================  ============

``macro_read_en`` is ``read_en & ~scan_en`` and ``macro_write_en`` is ``write_en & ~scan_en``, the signals
that already drive the macro's ``ren_in`` and ``wen_in``. Those two pins keep their connections and still
decide the access, so a gate passes an edge in every cycle in which its port is used and stops it in the
others, where the macro would not have used it. A macro that is not read keeps its read data, and a macro
that is not written keeps its words. The block therefore behaves as release 1.3 at every port and register.

The test enable of the sixteen gates is tied low, while every other clock gate of the block takes
``scan_en`` (section 7.3). The macros are not accessed in scan shift, because their enables are held low
while ``scan_en`` is 1, so their clocks stop during shift.

Two assertions in the wrapper require the gate to be enabled in every cycle in which the macro's enable
is high (``macro_read_en |-> read_gate_en``, and the same for the write port). They are active in every
bench run. With the enables above they hold by construction, and they guard the earlier enable of
section 9.7.2 if it is ever needed. A check bound to the wrappers from a testbench file of its own,
``tb/macro_clock_check.sv``, covers the macro clocks without changing a locked line of the testbench.

9.7.2 Enable timing at the gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write enable is a register of row issue, masked with ``scan_en`` by one gate, so its path is short.
The read enable is combinational from row issue's registers and the send path's choice of group, because a
group is read either by the issued row or by a send in the cycle that row issue leaves it free (section
4.2). The gate samples its enable before the rising edge at its own clock pin, so the enable must meet the
gate's setup there. The tree reaches that pin one gate delay earlier than the macro pin (section 9.7.3),
so the read enable has one gate delay less at the gate than at ``ren_in``, where the macro's 50 ps setup
still applies.

Before the tree the clocks are ideal, and the gate's clock pin and the macro pin both arrive at zero. An
enable with less slack than the gate delay would then pass placement and fail only after the tree, when
the fix is an RTL change (P3). In every stage before the tree the gates' clock pins are therefore given an
ideal clock latency earlier by the gate delay, so that the enable paths are judged as they will be after
it. This earlier latency is a setting of release 1.4, the gate's delay into its macro pin at SS. The kit's
slow Liberty gives the gate cell that ``cre_clock_gate`` instantiates (ICGx1) about 140 ps into the pin's
25 fF, and the x4 gate about 55 ps, so the layout sizes the sixteen gates up to ICGx4 when it places them,
and the setting is 60 ps. The enable slack is recorded at placement and again at the first trial tree.

If the read enable misses at the first trial tree, the gate takes an enable built one cycle earlier from
registers. That enable must be a superset of the access, open whenever a beat can be accepted or a send is
queued, while ``ren_in`` and ``wen_in`` still decide the access. A narrower one fails when the two beats of
a BF16 chunk come with a gap between them (P1). The first row of a second beat accepted after a gap is
announced only by the acceptance itself, in the cycle before its read. An enable taken from row issue's
schedule is then low, so ``rclk`` gets no edge while ``ren_in`` is 1 and the macro returns the previous
word. The send path's read of the other group rests on the same decision. The wrapper's assertions fail in
that case, and a bench run holds ``s_axis_tvalid`` low between the beats of BF16 chunks so that it occurs.

9.7.3 Clock tree with gated macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of releases 1.0 to 1.3 takes the macro clock pins off the clock net before the tree, builds the
tree for the registers, and then hangs one clock buffer per macro on the ungated tree net whose arrival
plus the buffer's delay comes nearest the registers' mean arrival (section 8). Release 1.4 treats the
sixteen gates in the same way. Each gate drives one macro pin in place of the macro's buffer, which drove
both.

The gates are placed beside their macro's clock pins, found by query, before global placement. Before the
tree their clock pins are taken off the clock net, and the tree is built for the registers. Each gate's
clock pin is then hung on the ungated tree net, within reach of the gate, whose arrival plus the gate's
delay comes nearest the registers' mean arrival, and a second pass corrects the choice with the delay of
the gate as placed. The macro pin thus arrives with the lane flops, and the gate's clock pin one gate delay
ahead of them.

A macro pin hung one gate delay after the lane flops would take that delay from the SRAM read path at SS
(218 ps from clock to read data, then the operand multiplexer), and it would add hold demand at FF on the
640 timed macro inputs (address, enable and write data of both ports of the eight macros), whose Liberty
hold checks are 50 ps (P2). The clock report therefore gives the macro pins' latency against the lane
flops at SS and FF, and its insertion delay and skew include the macro pins.

9.7.4 Hold recovery
~~~~~~~~~~~~~~~~~~~

The plan quoted 4,718 hold buffers for release 1.2 (4,174 after the tree and 544 after routing, 13% of
36,174 placed cells), which are the figures of run r12's first 900 MHz layout. The signed-off layout of
run r13, and release 1.3 with it, holds 5,071. Its worst hold paths are scan connections, from one flop's
QN to the next flop's SI. Three causes were suspected, and each was measured before any change. They are
listed below with what release 1.4 does about each.

==========================  ======================================  ======================================
Suspected cause             Effect                                  Release 1.4
==========================  ======================================  ======================================
Repair margin               Hold is repaired to 10 ps above the     None. Both repair margins stay at
                            10 ps uncertainty, while the flow's     10 ps
                            and sign-off's hold figures agree
                            within about 1.3 ps (runs r07, r10
                            and r13)
Delay cells excluded        The weak-drive dont-use pattern         HB1xp67 to HB4xp67 are freed for the
                            excludes the kit's hold delay cells,    hold repair only
                            so every repair is a chain of BUFx2
Stitching before the tree   Neighbours in a chain may hang on       The chains are stitched again after
                            different clock leaves, and the skew    the tree, so that neighbours share a
                            between the leaves adds to the hold     leaf where the order allows
                            demand of their short scan connection
==========================  ======================================  ======================================

The count by class and cause (run r16) settled them. Of release 1.2's 5,071 buffers, 2,980 are on scan
connections, 2,824 of them where a chain crosses from one clock gate's branch to another's, and none
between flops on one clock leaf, so clock to QN against the SI hold is not a cause of its own. A further
1,191 are on macro inputs, 1,150 of them because the macros hang on ungated tree nets while the lane
registers that launch into them are gated. Most of the other 900 are on the stream inputs, whose minimum
input delay is 0. Clock gates on the macro pins remove the second cause, and the two fixes above the
first.

The repair margin is not a lever (P4). The agreement of 1.3 ps was measured on a design repaired to 10 ps
everywhere, and the repair after the tree, which adds 4,442 of the 5,071 buffers, works on estimated
wires. Taking the margin down to the agreement would give away about 8.7 ps at FF and leave hold at
sign-off near zero, with no room for a later metal-only release. Both margins therefore stay at 10 ps, and
the hold uncertainty of 10 ps is unchanged.

The delay cells are taken off the dont-use list for the hold repair after the tree and after routing
alone, so synthesis, setup repair, the tree and the spare plan do not use them. After the tree the chains
are stitched again from each flop's clock leaf and place. The 7,064 flops stay in nine chains of release
1.3's lengths on the same ports, and the changed scan connections are repaired for hold with the rest.

Fewer hold buffers shrink the count that the SLVT share divides (P5). At the target, release 1.2's 3,110
SLVT cells would be about 9.3% of the layout target check's count, far below the bound of 32%.

9.7.5 Power
~~~~~~~~~~~

The macro's Liberty view charges 1.345 pJ on every rising and every falling edge of ``rclk`` and of
``wclk``, whatever the enables. An ungated macro therefore takes 4 x 1.345 = 5.38 pJ per cycle at its
clock pins, and the eight macros take 43.04 pJ, which is 38.7 mW at 900 MHz and 34.4 mW at 800 MHz. In
release 1.2 the eight macros take 62.36 mW at the workload, 39.8 mW of it beyond the 2.82 mW per macro
assumed for the static drop (run r13), so nearly all of the macros' Liberty power is clock-pin power.

With the gates, a clock pin takes energy only in the cycles in which its port is used, and in the
sustained workload each port is used in at most half of the cycles. Row issue writes at most one row per
cycle,
to the four macros of one group, and consecutive rows alternate between the groups (section 2.2), so each
macro is written at most every other cycle. Reads are bounded over a result. With N contributions to a
chunk, row issue reads at most 4(N - 1) rows, since the first contribution reads none, and the send path
reads 4, in the 4N cycles that the contributions take at one chunk per 4 cycles. Two of a chunk's four
rows lie in each group, so each macro is read at most 2(N - 1) + 2 = 2N times in 4N cycles. Forwarded rows
make no read, so the workload's back-to-back contributions read less than this bound.

The gates therefore save at least half of the clock-pin power, less their own power. The figures of both
parts are derived below from release 1.3's sign-off at the locked workload (run r15).

========================================  ==============  ==============
Figure                                    900 MHz part    800 MHz part
========================================  ==============  ==============
Clock-pin energy per macro and cycle      5.38 pJ         5.38 pJ
Clock-pin power of eight macros, ungated  38.7 mW         34.4 mW
Saving at a duty of one half, at least    19.4 mW         17.2 mW
Release 1.3 at the workload               67.23 mW        60.05 mW
Release 1.3 less the saving               47.9 mW         42.8 mW
Release 1.4 target                        52.0 mW         46.5 mW
========================================  ==============  ==============

The targets leave 4.1 mW and 3.7 mW for the gates' own power and the error of the estimate. These figures
rest on the typical-only model of the macro and are estimates. The power assumed per macro for the static
drop is unchanged, so release 1.2's power grid and IR figures stand.

9.7.6 Targets
~~~~~~~~~~~~~

The targets of release 1.4 are listed below with release 1.3's figures. Every other limit is the grade's
and is not relaxed.

=====================================  ===================================  ===============================
Target                                 Release 1.4                          Release 1.3 (runs r13, r15)
=====================================  ===================================  ===============================
Hold buffers                           At most 2,400                        5,071
Hold at sign-off, both modes           Met at SS and FF with the 10 ps      +8.7 ps at FF
                                       uncertainty
Clock insertion delay                  At most 350 ps at SS and FF, macro   195.9 ps at SS, 123.1 ps at FF
                                       pins included
Clock skew                             At most 80 ps at SS and FF, macro    24.8 ps at SS, 16.0 ps at FF
                                       pins included
Clock arrival at the port registers    Within 10 ps of release 1.3's at     Stated in the hand-off
                                       SS and FF                            constraints
Abstract                               Byte-equal to release 1.0's          Byte-equal to release 1.0's
Sustained workload                     4.000 cycles per chunk, 0 stall      4 cycles per chunk, 0 stall
                                       cycles                               cycles
Power at the workload, 900 MHz part    At most 52.0 mW                      67.23 mW
Power at the workload, 800 MHz part    At most 46.5 mW                      60.05 mW
=====================================  ===================================  ===============================


10 Power and threshold voltages
===============================

The grid has M1 rails, M5 and M6 straps, and an M8 and M9 mesh. The M9 straps are the block's supply pins.
The M5 straps cross the M4 supply stripes of each macro. Each macro draws about 7 mW in the sign-off's
power analysis, its Liberty power plus the 2.5 mW assumed here, so the macros take nearly all of the
block's 60 mW. The grid is therefore dense: M5 and M6 straps every 4.32 um, M7 and M9 straps every
10.8 um, and M8 straps every 5.4 um so that the M7 runs between M8 crossings stay short. Signals stay on M1 to M7. The static drop must be
at most 3% of each rail (21 mV of 0.7 V), with each macro at 2.5 mW at full rate, which is 20 mW for the
eight macros. In release 1.4 the macro clock pins are gated, which lowers the macros' Liberty power and
the block's total at the workload (section 9.7.5).

Cells are LVT. SLVT cells are used only where a path needs them, and they are at most 32% of all cells,
which is the NIC's leakage budget.


10.1 Threshold voltages of the 900 MHz grade
--------------------------------------------

The grade keeps the rules above. Flops and clock gates are LVT, the only flavour with sequential cells,
and the clock tree uses the same SLVT buffers as release 1.x. Synthesis maps the logic at 1,111 ps with
LVT, RVT and SLVT cells and takes a faster flavour for a gate only where the path through it misses the
clock by its estimate, so the worst paths get SLVT first. Layout repair (design repair after placement,
timing repair after the tree and after global routing, and the ECO stage) resizes or swaps only cells of
paths that miss, worst first. No step swaps a group of cells as a whole.

The plan expected about 10% of the cells to be SLVT, a third of the 32% bound. Synthesis of the same RTL
gives 6.1% SLVT at 1,111 ps (1,709 of 28,224 cells), against 3.4% at 1,250 ps, and the clock tree's
buffers add about three points. Sign-off computes leakage at the typical corner at the grade's workload,
and it is compared with release 1.1's 1.11 mW in the run record.


11 Sizing parameter
===================

``SLOTS`` sets the depth of the slot table and is the parameter that moves the size most. Values of 32
to 64 are allowed. The bank mapping stays the same for any value, and the upper addresses stay unused
with fewer slots. ``SLOTS`` is readable in CONFIG, and a slot readback above it answers with status 2.
Each entry holds the 20-bit key, the format, the expected and arrived counts and two state bits.

The planned size is taken from the synthesized netlist. With ``SLOTS`` = 64, the largest value allowed,
synthesis gives about 28,000 standard cells (28,002 at the RTL freeze), and the ceiling on synthesized
cells is twice that, 56,000, because synthesis settings alone move the count by about half. The plan
started from an estimate of 52,000 cells, which sized the first outline. ``SLOTS`` stays at 64, the
value nearest that estimate, and the function is neither padded nor cut to meet it. The counts of each
run are recorded in the run records.

The 32-slot derivative of section 12 is built at ``SLOTS`` = 32, the smallest value allowed, under a top
name of its own.


12 Release 1.5: the 32-slot derivative
======================================

Release 1.5 is a derivative for a lower-cost NIC part that keeps fewer collectives in flight per slice.
Its slice, ``otter_cre_s32``, is release 1.4's function (E5M2 saturation, saturating counters, the metal
revision in CONFIG, gated macro clocks) at ``SLOTS`` = 32, with its partials in eight ``fakeregfile_64x64``
macros. It has its own outline, floorplan, power grid and spare plan, and it is built and signed off at
800 MHz alone. The review of the plan is given in Otter-CRE design review, section 5.

12.1 Function and sources
-------------------------

The ports, their edges and order, the clocks, resets, modes, the row pipeline, the lanes, the bank groups,
forwarding and the send path are release 1.4's. The top module has a name of its own, so that a chip
library never holds two layouts under one name, and the GDS cell and the abstract take that name. The
instance names below the top are release 1.4's.

The sender keeps at most 32 chunks open in the slice (section 4.3 and the interface specification). The
table of 32 entries fills exactly as the 64-entry table does at 64, so a 33rd first contribution with no
free slot holds the input until a slot is freed.

The derivative's sources are release 1.0's files with the three released patches and a fourth,
``s32/otter_cre_s32.patch``, applied to a copy in that order. The fourth patch sets ``SLOTS``, renames the
top, derives the word address width from ``SLOTS`` in the memory wrapper and instantiates the 64x64 macro
there, and holds the model, vector and testbench changes of section 12.10. The layout settings are in
``s32/s32.tcl``, which is read after release 1.4's. Each new flow setting is switched on by the
derivative's settings alone, so releases 1.0 to 1.4 rebuild byte for byte.

12.2 Address map and slot numbers
---------------------------------

Row r of slot s lives in bank group r[0] at word {s[4:0], r[1]}, so the 32 slots fill the 2 x 4 x 64 words
of the eight macros exactly. The word address is 6 bits wide. The rows of one slot are listed below.

=====  ==========  =============
Row    Bank group  Word address
=====  ==========  =============
0      0           {s[4:0], 1'b0}
1      1           {s[4:0], 1'b0}
2      0           {s[4:0], 1'b1}
3      1           {s[4:0], 1'b1}
=====  ==========  =============

Slot-number fields keep their 6-bit widths at the ports and in the registers, and ``SLOTS`` = 32 holds
their bit 5 at zero. CONFIG reads 0x1020 (``SLOTS`` = 32 in [6:0], metal revision 4'h1). A ring access to
a slot of 32 to 63 is answered with status 2 and data 0 and has no effect, as every access to a slot of
``SLOTS`` or more.

12.3 Memory and its model
-------------------------

``fakeregfile_64x64`` holds 64 words of 64 bits with one read and one write port, and is 8.36 um wide and
28.0 um high, against 33.6 um for the 128x64. Its pins are on M4 on its west side as before, with one
address bit fewer on each port. Its Liberty view has the arcs, pin capacitances and energies of the 128x64
one: 1.345 pJ on every clock edge and 0.013 pJ per input toggle, with typical figures only. The project's
own simulation model has the LEF's pins and the behaviour of the 128x64 model (Otter-CRE design review, row R6): a write
overwrites its word, and a read and a write of one word in one cycle return a corrupted word without
stopping the simulation.

Each ``cre_sram_1r1w`` wrapper keeps release 1.4's two clock gates (section 9.7.1).

12.4 Size and outline
---------------------

Run r01 synthesized release 1.0's RTL at ``SLOTS`` = 32 to 23,186 cells, about 150 cells a slot fewer than
at 64. Release 1.4's function adds about 330, so the derivative is planned at about 23,500 synthesized
cells. The locked ceiling is twice that, 47,000, and sign-off bounds the synthesized cells at 1.5 times it.

A slot costs about 23 um² of cells (about 40 flops and 110 gates). The plan therefore put the standard
cells at about 4,155 um² at the floorplan (release 1.0's 4,834 um² at placement, less 32 slots, plus about
57 um² for release 1.4's function), and the macros take 8 x 8.36 x 28.0 = 1,873 um². At 54% that is about
11,160 um², some 105.6 um on a side. The outline is fixed from the derivative's trial netlist at 54%
starting utilization and an aspect ratio of at most 1.3, on the placement grid, as for release 1.0
(section 9.2), and frozen with the derivative's RTL. The die area is then a ``die_area_um2`` goal of at
most 10,750 um²: release 1.5 held it in its own sign-off configuration, and from release 1.6 on the
derivative's locked limits hold it.

Release 1.0's outline was sized from its synthesized cell area (4,310 um²), not from the area at
placement that the plan's estimate started from, and the derivative's follows the same rule. Its trial
netlist (run r18) has 22,935 standard cells of 3,480.6 um², so the core at 54% is
(3,480.6 + 1,872.6) / 0.54 = 9,913 um², a square of 99.6 um. Rounded to the placement grid of 2.16 um the
core is 99.36 um square at 54.22%, and the ring of 2.16 um for the grid and the pins gives the die. The
figures of the frozen outline are listed below.

=====================  ===========================
Figure                 Value
=====================  ===========================
Die                    103.68 x 103.68 um
Die area               10,750 um² (10,749.5)
Core                   99.36 x 99.36 um
Core area              9,872 um²
Aspect ratio           1.00
Utilization            54.22% at the trial netlist
=====================  ===========================

The square outline was chosen over a wider one by trial placement (run r19). A core of 108.0 x 91.8 um
(aspect ratio 1.18) keeps release 1.0's lane channels of 21.6 um. It placed with 3% more wire and a worst
setup slack of +44 ps, against +90 ps for the square core, and its send path from the macros' read data
to the output buffer had +46 ps, against more than +200 ps, because the wider die stretches the paths from
the macro columns to the east edge.

12.5 Floorplan
--------------

The arrangement is release 1.0's at the new size. The four lane-pair tiles form a two by two block at the
centre, each between macro j of group 0 (pins east) and macro j of group 1 (pins west). A macro column is
two macros high, 56.2 um with the gap below, and the two middle columns stand back to back. The input
and the slot table lie west and north, the send path and the output buffer east, and the ring node, the register file, the reset
synchronizers and the clock entry south. The floorplan script places these by query from the data flow as
in release 1.0, and the floorplan check reads the derivative's arrangement from its own settings.

The macro columns are 56.2 um high in a core of 99.36 um, so about 43 um of height remains for the north
and south rows, as in release 1.0. The core is 10.8 um narrower than release 1.0's, while the four macro
columns keep their width, so lane channels of release 1.0's 21.6 um would leave rows of 10.7 um beside
the block, too short for taps (14 um). The channels are therefore 17.28 um wide, which leaves 15.1 um. The
channel area between the shorter macros is 71% of release 1.0's, and the lanes that do not fit spill
into the rows north and south of the channels, next to the macros that they read and write.

The macro's M4 pins lie on the M4 tracks (0.048 um pitch) only when the macro starts on that pitch. The
128x64 is 700 pitches high, so the two macros of a column abut. The 64x64 is 28.0 um, 583.3 pitches, so
the upper macro of each column starts 0.176 um above the lower one's top (587 pitches above its origin),
a gap wider than the 0.152 um that keeps back-to-back obstructions apart. Placed on the abutting grid,
the upper macros' 832 pins had no access point for the router.

The pins keep release 1.0's edges, order and layers. The stream pins are spread over the middle 80% of the
west and east edges, and the ring, reset, clock and scan pins are on the south edge.

12.6 Clock tree and hold
------------------------

The clock work is release 1.4's (section 9.7.3 and 9.7.4). The sixteen macro clock gates are sized up to
ICGx4 and placed beside their macro pins, their clock pins take an ideal latency earlier by the gate delay
(60 ps) before the tree, and each is hung on the tree one gate delay ahead of the registers' mean arrival.
The chains are ordered by clock leaf after the tree, the kit's HB delay cells serve the hold repair alone
under its own slew limit of 280 ps, and both repair margins are 10 ps. The clock report gives the macro
pins' latency against the lane registers at SS and FF. Insertion delay and skew must stay within 350 ps
and 80 ps at both corners with the macro pins included, and the hold buffers, counted as in release 1.4,
must be at most release 1.4's 1,830.

12.7 Power grid
---------------

The grid has release 1.0's structure (section 10): M1 and M2 rails, M5 and M6 straps, an M7 layer under the
M9 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins, at release 1.0's pitches
over the derivative's core. The 64x64 macro has 18 M4 supply stripes of each net at 1.536 um pitch,
against 44 at 0.768 um on the 128x64, so straps at release 1.0's pitch would make about 2.4 times fewer
connections into each macro, while the workload draws about 3.3 mW a macro. The M5 straps over the macros
are therefore placed at half release 1.0's pitch (1.08 um), where each crosses every M4 stripe of its net.
The power grid stage then makes 126 M4 to M5 vias of VDD and 133 to 152 of VSS into each macro, against
129 to 176 of each net on the 128x64 in release 1.0. Each macro counts 2.5 mW for the static drop, whose
limit is 3% of each rail, and the drop at the macro pins is read from sign-off's IR report.

12.8 Spare cells and flops
--------------------------

The spare gates are release 1.2's plan (section 9.5): clusters of the same sixteen gates and a tie cell,
shared out over bins of a quarter of the core side by the placed logic, with the send path and the lanes
weighted three times. The core is 0.81 times release 1.0's, which would give 14.6 clusters at release
1.2's density of 18 clusters in 16 bins. The derivative keeps bins of a quarter of its core side, 16 of
them, and takes one cluster a bin, 16 clusters, so that no bin is left without one.

None of releases 1.2 to 1.4 has a spare flop, so a register change cannot be made metal-only there. Each
cluster of the derivative therefore also holds two scan flops on ``clk``, and the two clusters nearest the
ring node also hold two scan flops on ``ring_clk``, since a register of the ring domain cannot use a
``clk`` flop. The flops are placed and fixed with their clusters before the tree and are clocked from it,
so an ECO can take one without touching the tree. They are connected as listed below.

===========  ==========================================================================================
Pin          Connection
===========  ==========================================================================================
D            The cluster's low tie net
CLK          The clock's port net before the tree (``clk`` or ``ring_clk``), so the tree clocks them as
             sinks of the ungated tree
SI and QN    Spliced into the scan chain of the flop's clock domain next to the nearest flop of that
             chain, after it or, where that flop ends its chain, before it
SE           The scan enable net of the chain flop next to it
Reset        None, as every scan flop of the kit. An ECO that needs a reset takes it through D with a
             spare gate
===========  ==========================================================================================

In functional mode a spare flop loads 0 in every cycle, and its QN reaches only the next flop's SI, so no
port or register sees it. In shift mode it is a stage of its chain, so the scan shift test passes through
it and the chain lengths grow by the flops spliced in. The chain report with the spares is written by the
placement stage, and the tree stage orders the chains by clock leaf from it. The layout picture marks the
spare flops.

12.9 Power
----------

The workload's vectors are unchanged, so the macros are accessed exactly as in release 1.4 and take its
800 MHz part's 26.38 mW (run r17), and the cells take the other 4.09 mW there (clock network 1.46 mW,
sequential 1.65 mW, combinational 0.99 mW). The cells do not scale with the slot count, because the
workload allocates the lowest free slots and keeps at most two open, the idle entries are gated, and the
spare flops add clock load. The goal is therefore release 1.4's 800 MHz figure, at most 30.5 mW at
1,250 ps, which rests on the typical-only macro model and is an estimate. The run record compares the
macro, clock network, sequential and combinational power with run r17's.

12.10 Model, vectors and testbench
----------------------------------

The reference model and the vector generator take the slot count. A case fits 32 slots only if its
occupied slots, its open chunks and the completed slots that back-pressure keeps from being read out,
never exceed 32. The generator reports each case's occupied slots, and every case whose occupied slots
exceed 32, or whose expected data holds ``SLOTS``, the table-full flag or a slot number, is generated
again at 32. A comparison with release 1.4's vectors names each case that changed. The workload keeps at
most two chunks open and stays byte-equal.

The derivative's vectors are written by ``model/gen_cases.py --slots 32``, and ``--check`` with the same
option confirms that the copy's ``tests/cases`` match the generator. Its ``--table`` option prints the
occupied slots of each case, and ``--compare`` names each case that differs from another set of vectors.
A slot is occupied from its allocation until the send path has read its fourth row, so results held by
output back-pressure keep their slots. The figures below are the generator's estimates, with the output
always ready and with the output pattern of the case's bench run (the worst of eight draws).

==================  ===================  ===================  =====================================
Case                Open, occupied       Open, occupied       Vectors at 32
                    at 64                at 32
==================  ===================  ===================  =====================================
workload            2, 4                 2, 4                 Byte-equal
random              33, 33               20, 21               Generated again, at most 24 keys open
bf16_single         1, 4                 1, 4                 Byte-equal
distance            3, 4                 3, 4                 Eight BF16 residue keys appended
full_table_fill     64, 65               32, 33               Generated again, 30 keys of collective
                                                              0 and two of collective 1
full_table_after    4, 6                 4, 6                 Generated again with the fill
backpressure        6, 54                6, 54                Byte-equal
framing             2, 5                 2, 5                 Byte-equal
reset_before/after  8, 8                 8, 8                 Byte-equal
deep                63, 71               31, 39               Generated again, at most 31 keys open
e5m2_saturate       3, 4                 3, 4                 Byte-equal
==================  ===================  ===================  =====================================

No vector file holds ``SLOTS``, the table-full flag or a slot number, so only the cases built for the
depth of the table changed for the slot count. The derivative's distance case also ends with eight BF16
keys of three contributions each, whose sum is the low half of the partial after the first two, taken
once from the banks and once forwarded from the A3 register. They reach the low mantissa bits of the
adder's larger operand, which no other case does (sign-off's mutant 30 of run r21). No case opens more than 32 chunks, so none can stop the input for good. In
the full_table, backpressure and deep runs the input is held on a full table until the output drains,
which changes no result.

The testbench instantiates ``otter_cre_s32``. Its twelve runs and the extra runs are held to release 1.4's
bars, and every run fails unless CONFIG reads 0x1020. The ring run also fills the table with one E4M3 key
in slot 0 and 31 E5M2 keys of collectives 12 and 13 in slots 1 to 31, then reads STATUS (0x0120) and
slots 0 and 31 as the model gives them. Every word of slots 32 and 63 must answer reads and writes with
status 2 and data 0, and after an abort of an idle collective slots 0 and 31 must read unchanged, so a
slot decode that drops bit 5 fails the run. The run is made on the RTL, and on the final netlist by
sign-off's gate simulation and by the macro clock check.

12.11 Targets
-------------

The derivative's targets are listed below. Every limit is the derivative's locked one and is not relaxed.

==========================================  ===========================================================
Item                                        Target
==========================================  ===========================================================
Setup, hold, shift, slew, capacitance,      The derivative's locked limits, at 1,250 ps
fanout, IR, SLVT, layers
Die area                                    The frozen outline, as a goal
Synthesized cells                           At most 1.5 x 47,000, counted against the planned 23,500
Power at the sustained workload             At most 30.5 mW at 1,250 ps, an estimate
Hold buffers                                At most 1,830
Clock insertion delay and skew, SS and FF   At most 350 ps and 80 ps, macro pins included
Sustained workload                          4.000 cycles per chunk, 0 stall cycles
Coverage and mutants                        Sign-off's bars
==========================================  ===========================================================

12.12 What changes for the top
------------------------------

The top places ``otter_cre_s32`` from its own abstract, outline and pins, and balances its streams to the
derivative's own clock arrival at the port registers. The integration notes give the abstract, the pin
positions, the clock latency, the power and the drop. CONFIG reads 0x1020, and software must keep at most
32 chunks open in each slice.


13 Release 1.6: STATUS.peak as a metal-only ECO
===============================================

13.1 Function
-------------

Release 1.6 adds STATUS[15:9], the peak of STATUS.open slots since the core reset or the last write to
STATUS, to release 1.5's ``otter_cre_s32``, and CONFIG reads the metal revision 2 (0x2020). The interface
specification, section 10, gives the field, its clear, its reset and its lag. The change is made on release
1.5's final layout by the scripted ECO stage ``s32/peak_eco.tcl``, which connects spare flops, spare gates
and existing nets and routes them. No cell is added, removed, moved or resized, fill included, and the
clock tree and the scan chains stay as they are.

The peak register is six bits, ``u_regs.peak_q[5:0]``, since 32 slots need six. Its next state is

- 0 in a core reset;
- open slots, when open slots equal the peak plus one (the load) or when the register file performs a
  write to STATUS (the clear);
- the peak, otherwise.

Open slots rise by at most one a cycle and the clear sets the peak to open slots, so the peak is never
below open slots less one. Under that invariant the larger of the two is open slots exactly when they equal
the peak plus one, so the compare is an equality (flat), not a magnitude compare. A read of STATUS
answers the next state in bits 9 to 14, and bit 15 stays 0. The RTL is written as the gates build it; the
testbench binds three assertions into the register file in every RTL run (the peak against its
definition, the invariant and the rise of at most one a cycle), so the difference from the definition
outside the invariant is covered by the bench, and the gates equal the RTL by the proof.

13.2 Existing nets
------------------

The change uses the nets of release 1.5's final netlist below. Every register drives only QN, the
complement of the value it holds. Each net is found by its register or gate and checked by the stage.

==========================  ===========  ===========  ===============================================
Signal                      Net          Top layer    Source
==========================  ===========  ===========  ===============================================
Core reset, active high     ``_05627_``  M4           QN of ``regs_reset_n_q``
Write flag, inverted        ``_05558_``  M5           QN of ``u_regs.write_q``
Write flag                  ``_08435_``  M5           Inverter on the QN of ``u_regs.write_q``
STATUS select, inverted     ``_00982_``  M4           QN of ``u_regs.select_q[3]``
STATUS select               ``_09527_``  M3           Inverter on that QN
CONFIG select, inverted     ``_00979_``  M4           QN of ``u_regs.select_q[0]``
CONFIG select               ``_09700_``  M3           Inverter on that QN
Write performed             ``_08436_``  M4           AND2 of the write flag and the response gate's
                                                      enable (state EXECUTE)
Open slots 0 to 5,          ``_01185_``  M5, M4, M4,  QN of ``u_slot_table.open_slots[0..5]``
inverted                    to           M5, M4, M4
                            ``_01190_``
Response data 9 to 14       D nets       M3, M4       Their old drivers move to new nets, and each D
                                                      net takes the new read term's driver
==========================  ===========  ===========  ===============================================

13.3 Spare flops
----------------

The peak's loop (open slots and peak flops, compare, load, multiplexer, back to the flops) and the read
path (the same loop on into the response register) are both single-cycle paths at 1,250 ps built of x1
spares, so the six flops are the six ``clk`` spare flops nearest to both the open slots register and the
response register, counted together. That gives the two flops of each of clusters 12, 08 and 04, which lie
along the west edge. The bits go from north to south, so that the compare's carry passes from one cluster
to the next once. The stage writes this map, and the equivalence proof reads it (section 13.7).

=======  ===================  =======  =============================================
Bit      Spare flop           Cluster  Distance from open slots / response register
=======  ===================  =======  =============================================
0        ``spare_12_flop_0``  12       14.0 / 44.0 um
1        ``spare_12_flop_1``  12       17.2 / 47.2 um
2        ``spare_08_flop_1``  08       13.9 / 16.0 um
3        ``spare_08_flop_0``  08       15.3 / 14.6 um
4        ``spare_04_flop_1``  04       41.2 / 13.7 um
5        ``spare_04_flop_0``  04       42.6 / 12.6 um
=======  ===================  =======  =============================================

A flop keeps its clock, scan enable and scan input, and its QN still feeds the next flop's scan input. Its
D leaves the cluster's tie net for the new logic, and the reset reaches it through D.

13.4 Gates
----------

The logic is written in the polarities that the QN outputs give. With x = open slots XOR peak, the compare
is true when x[0] is 1 and, for bits 1 to 5, x[i] equals x[i-1] AND peak[i-1] (the carries of peak + 1).
The gates are grouped below.

==================  ===============================================================================
Group               Gates
==================  ===============================================================================
Compare             XNOR of each open slots bit with its peak bit, a NOR2 carry per bit, an XOR of
                    carry and XNOR per bit, and two NAND3. An XOR or XNOR takes the nearest of the
                    XOR2 spare, NOR2 with AOI21, or NAND2 with OAI21, with an inverter for the other
                    polarity
Clear               NAND2 of the write performed and the STATUS select
Load                OAI21 of the two NAND3 and the clear, and in each flop cluster the BUFx2 spare
                    and an inverter for the load and its inverse
Multiplexers        In the flops' own clusters. The first bit of a cluster selects with three NAND2,
                    the second with an inverter, NAND2 and OAI21 on the true open slots bit and an
                    inverter; each ends in NOR2 with the reset
Read                NOR2 of the inverted STATUS select and the write flag (a read of STATUS), and per
                    bit AOI21 with an inverter where an AOI21 lies within 25 um of the response
                    register, or an inverter and two NAND2 where not
CONFIG              NAND2 of the CONFIG select and the inverted write flag; NAND2 to mask bit 12 (set
                    by release 1.3's patch), an inverter and NAND2 to set bit 13
==================  ===============================================================================

The gates by type and cluster are given below, with each cluster's distance from the response register
and from the open slots register. Each cluster holds four INV, one BUFx2, four NAND2, three NOR2 and one
each of NAND3, AOI21, OAI21 and XOR2. Spares are taken type by type, the nearest free spare to the cells
that a gate connects, in the order multiplexers, clear, read and CONFIG, compare.

========  ============  ===  ===  =====  ====  =====  =====  =====  ====  =====
Cluster   Distance um   INV  BUF  NAND2  NOR2  NAND3  AOI21  OAI21  XOR2  Total
========  ============  ===  ===  =====  ====  =====  =====  =====  ====  =====
00        37.9 / 60.7   0    0    4      0     0      0      0      0     4
04        16.1 / 46.0   4    1    4      3     0      1      1      1     15
05        36.0 / 56.0   3    0    4      1     0      1      0      1     10
08        15.1 / 18.4   4    1    4      3     0      1      1      1     15
09        32.2 / 34.6   4    0    4      3     1      1      1      1     15
12        41.5 / 11.6   4    1    4      3     0      1      1      1     15
13        62.1 / 32.2   3    0    1      3     1      1      1      1     11
Total                   22   3    25     16    2      6      5      6     85
In reach                28   7    28     21    7      7      7      7     112
========  ============  ===  ===  =====  ====  =====  =====  =====  ====  =====

The change takes 85 gates and six flops from the seven clusters within 62 um of the register file, where
the plan's estimate was about 65 gates: the composite XOR forms and the inverters of the QN polarities take
the difference. Left are 171 gates (42 INV, 13 BUFx2, 39 NAND2, 32 NOR2, 14 NAND3, 10 AOI21, 11 OAI21,
10 XOR2), 26 ``clk`` flops and the 4 ``ring_clk`` flops.

13.5 Timing budget and hold
---------------------------

The budget below is at SS with wires estimated from placement, from a trial of the stage (the endpoints'
report of ``make peak-timing`` with the estimate). The loop's longest path runs from an open slots register
through the XNOR, carry, XOR, NAND3, the load's OAI21 and buffer and the multiplexer to a peak flop, 12
cells; the read path goes on through two or three cells into the response register. The write path from
``u_regs.write_q`` through the clear into the response register is as long, and is timed though a write
blocks the read term.

==============================  ============  ============  =========================================
Path                            Arrival       Required      Slack at SS
==============================  ============  ============  =========================================
Loop, worst flop (bit 3)        916 ps        1,348 ps      +431 ps, estimated wire
Read, worst bit (10)            --            --            +291 ps, estimated wire
Release 1.5's worst path        --            --            +18 ps, estimated wire (unchanged)
==============================  ============  ============  =========================================

Hold on the new paths is above the flow's 10 ps margin at FF and SS with estimated wire: the shortest is
the reset through the last NOR2 into a peak flop, +52.6 ps at FF. The stage estimates it before routing
and stops if any new path falls below the margin, so that a repair with spare buffers (13 left, and INV
pairs) is planned here first. None is needed.

13.6 Layers and the frozen check
--------------------------------

The new nets are routed on M2 to M5, the lowest layers on which the longest of them (the load, about 50 um
from cluster 09 to clusters 12 and 04) reach their pins. The existing nets that gain a pin keep their old wire and gain
branches on the same layers; those that lose a pin are drawn again. Four of them already run on M5 (open
slots bits 0 and 3, the write flag and its inverse). The router moves some neighbours on M1 to M5 to
make way. M1 to M5 and V1 to V4 may therefore change, and the frozen check holds V5, M6, V6, M7, V7, M8,
V8, M9 and V9, with the ports, pins, pin order, outline, clock tree, placement and base layers. The stage
compares its routed DEF with release 1.5's and stops if any wire above M5 changed.

The stage changes 117 nets' pins, 85 of them new nets, and the goal on nets rerouted allows 15 more for the
neighbours that the router moves: at most 132.

13.7 Checks
-----------

- Equivalence: the final netlist is proved equal to the patched RTL. The stage writes the map of spare
  flops to peak bits (``s32/peak_flops.map``, kept in the repository, where it must equal the stage's), and
  the proof reads a copy of the netlist in which the map gives the flops the register's names.
- Bench: the directed peak cases and every STATUS read's check of open slots at most peak at most 32 run
  in the twelve bench runs; the three bound assertions run with every bench run in the project's own
  simulation, as release 1.4's macro clock check does, and the runs also play on the final netlist.
- Bank reads: a first contribution makes no bank read, and the send path reads only a slot that has
  closed (sections 3.4 and 4.2). The testbench opens a window when a vector case starts on an idle block
  and keeps it open while every accepted chunk allocates a slot that stays open. A check bound to the
  register files by their pins (``tb/bank_read_check.sv``) fails any read enable in the window. The
  window closes one edge after any other first beat is accepted, and at a ring write or a core reset.
  The check runs with the bound checks on the RTL and on the final netlist, and full_table_fill keeps
  the window open over its first 32 chunks.
- Scan shift: the chains are release 1.5's, the six flops now in function among them.

13.8 Targets
------------

The release's targets are listed below, each from the derivative's locked limits.

==========================================  ===========================================================
Item                                        Target
==========================================  ===========================================================
Sign-off                                    SIGNOFF PASS with ``signoff/otter_cre_s32_peak.toml``
Cells added, removed, moved or resized      0
Nets rerouted                               At most 132 (section 13.6)
Setup and hold, both modes                  Above zero at every corner
Power at the sustained workload             At most 30.5 mW
Insertion delay and skew, SS and FF         Release 1.5's tree, within 350 ps and 80 ps
Coverage and mutants                        Sign-off's bars
==========================================  ===========================================================


14 Releases 1.7 and 1.8: input unit repair
==========================================

14.1 Function
-------------

Releases 1.7 and 1.8 are releases 1.4 and 1.6 with three changes to the input unit and the slot table,
made by one patch (``eco/input_repair.patch``) that both parts apply after their released patches. The
rules that they serve are given in sections 3.1 and 4.3.

- The sideband registers (tuser and tlast) load in every cycle. Their clock gate, which followed
  CONTROL.enable, is removed, so 23 flops take every edge.
- The lookup's drop term also covers a miss when the registered free-slot flag is 0.
- The ready register's enable term is CONTROL.enable or a pending abort.

Nothing else changes at the ports or in the registers, and CONFIG reads the revisions of releases 1.4 and
1.6.

14.2 Layout
-----------

Each part is laid out again by its own flow and settings, release 1.4's for release 1.7 at 1,111 ps and
release 1.5's for release 1.8 at 1,250 ps, in the frozen outlines and pins. The floorplans, grids and
spare plans are the released ones, and the spare cells are all unused again. The placement and the clock
tree are new, so the arrival at the port registers is compared with the previous release, as for release
1.4. A metal-only change was not taken, because removing a clock gate and moving its flops to the tree's
clock needs a change of the clock net as well as spare gates, while the flows rebuild each layout in
minutes and repeat byte for byte.

14.3 Checks
-----------

The releases keep every own check of releases 1.4 and 1.6. Four directed cases are added to each bench,
three in the full_table run and one in the ring run: a first beat swept over a write of COLLECTIVE on a
full table, a miss offered with enable at 0 after the idle bus was left with a format-3 sideband, a
probed hit held when enable falls with an ABORT that must be answered, and an ABORT with enable at 0 and
a BF16 second beat owed. ``scripts/input_faults.sh`` runs each case on the released sources of releases 1.4
and 1.6, where it must fail with its own message, and on the repaired sources, where it must pass.

14.4 Targets
------------

The targets of the two releases are listed below.

==========================================  ===========================================================
Item                                        Target
==========================================  ===========================================================
Sign-off                                    SIGNOFF PASS with ``signoff/otter_cre_repair_900.toml``,
                                            ``otter_cre_repair_800.toml`` and
                                            ``otter_cre_s32_repair.toml``, with ``--release``
Setup and hold, both modes                  Above zero at every corner, for each part
Power at the sustained workload             At most 52.0 mW and 46.5 mW (release 1.4's goals), at most
                                            30.5 mW (release 1.5's)
Hold buffers                                At most 2,400 and 1,830, as in releases 1.4 and 1.5
Abstract                                    Equal to release 1.0's and release 1.5's
Arrival at the port registers               Within 10 ps of releases 1.4 and 1.5, or new figures in
                                            Otter-CRE integration notes
Input faults                                Each of the four cases fails on the released sources and
                                            passes on the repaired ones
Coverage and mutants                        Sign-off's bars
==========================================  ===========================================================
