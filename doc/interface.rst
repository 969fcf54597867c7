===================
Otter-CRE interface
===================

1 Ports
=======

Otter-CRE reduces chunks that arrive on a 256-bit AXI4-Stream input and sends each finished sum on a
256-bit AXI4-Stream output. Its registers are reached through one node of a daisy-chained register ring.
The top ``otter_cre`` has the ports below. Each signal port is sampled or driven at the rising edge of
the clock given for it.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 7 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - none
     - South
     - Core clock, 800 MHz, 900 MHz in release 1.2 (100 MHz in scan shift); releases 1.3 and 1.4 serve
       both
   * - ``ring_clk``
     - 1
     - in
     - none
     - South
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     - South
     - Core reset, active low, synchronized inside to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - South
     - Ring reset, active low, synchronized inside to ``ring_clk``
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``ring_clk``
     - South
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     - ``clk``, ``ring_clk``
     - South
     - Scan chain inputs, chains 0 to 7 in ``clk`` and chain 8 in ``ring_clk``
   * - ``scan_out``
     - 9
     - out
     - ``clk``, ``ring_clk``
     - South
     - Scan chain outputs, numbered as ``scan_in`` (0 in the RTL, connected by scan insertion)
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - West
     - Input beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - West
     - Input beat accepted when 1 together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - 256
     - in
     - ``clk``
     - West
     - Input elements
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - West
     - Last beat of a chunk
   * - ``s_axis_tuser``
     - 22
     - in
     - ``clk``
     - West
     - Format, offset and collective of the chunk
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - East
     - Result beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - East
     - Result beat taken when 1 together with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - 256
     - out
     - ``clk``
     - East
     - Rounded sums
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - East
     - Last beat of a result
   * - ``m_axis_tuser``
     - 22
     - out
     - ``clk``
     - East
     - Format, offset and collective of the result
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - South
     - Ring word valid from the previous node
   * - ``ring_in_data``
     - 16
     - in
     - ``ring_clk``
     - South
     - Ring word from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - South
     - Ring word valid to the next node
   * - ``ring_out_data``
     - 16
     - out
     - ``ring_clk``
     - South
     - Ring word to the next node

The block has one parameter, ``SLOTS``, the depth of the slot table (64 by default, 32 to 64 allowed). It
can be read back in CONFIG.

Release 1.4 is a new layout of release 1.3's function, with clock gates on the macro clocks inside the
block. It changes nothing at the ports or in the registers, and what this document states for release 1.3
holds for release 1.4 as well.

Release 1.5 is a derivative, ``otter_cre_s32``, of release 1.4's function at ``SLOTS`` = 32. Section 9
lists where it differs from release 1.4; everything else in this document holds for it.


2 Chunk input stream
====================

2.1 Sideband and packing
------------------------

A chunk is 32 elements. Its format, offset and collective are carried in ``s_axis_tuser`` as given below.
The sender drives the chunk's tuser on each beat of the chunk.

=========  ===============  ==========================================================
Bits       Field            Values
=========  ===============  ==========================================================
[21:20]    format           0 BF16, 1 E4M3, 2 E5M2, 3 reserved
[19:4]     offset           Chunk offset within the collective
[3:0]      collective       Collective number, 0 to 15
=========  ===============  ==========================================================

A BF16 chunk is two beats and an FP8 chunk is one beat, with ``s_axis_tlast`` at 1 on the last beat. The
elements are packed as given below. Element e of a chunk belongs to row e / 8 (rounded down) and is added by
lane e mod 8.

======  =====  ==============================  ===========
Format  Beat   Element in bits                 Rows
======  =====  ==============================  ===========
BF16    0      Element e at [16e+15:16e]       0 and 1
BF16    1      Element 16 + e at [16e+15:16e]  2 and 3
FP8     0      Element e at [8e+7:8e]          0 to 3
======  =====  ==============================  ===========

In an FP8 beat, row r is held in bits [64r+63:64r].

2.2 Transfer rules
------------------

The input follows AXI4-Stream. Once the sender raises ``s_axis_tvalid``, it holds it and the whole
payload (tdata, tlast and tuser) stable until the beat is accepted. The sender must not wait for
``s_axis_tready`` before offering a beat.

``s_axis_tready`` comes from a register. It is held high while no beat is offered and the block can take
one, and it falls in the cycle after each acceptance. ``s_axis_tready`` is 0 while the core is in reset
and from the cycle after CONTROL.enable is cleared. A beat can still be accepted in the cycle in which
enable falls, and it is handled like any other. Enable at 0 blocks every beat, including an owed BF16
second beat, which is held until enable is set again. A pending abort is the exception. It takes an owed
BF16 second beat and a held first beat that its probe has let in, whatever the value of enable, so that
it can complete (section 6.3).

With enable at 1 and a free slot, a first beat is accepted at least 4 cycles after the previous first beat,
and any beat at least 2 cycles after the previous beat, so a BF16 second beat comes 2 cycles after its
first beat at the earliest. With enable at 1, no abort pending and a slot free, each for at least 3
cycles, ``s_axis_tready`` is 1 at the first edge that these spacings allow, so an offered beat is accepted
there. A sender that offers beats back to back therefore gets one chunk every 4 cycles in either format,
with no input stall.

When no slot is free, the offered first beat is searched without an update (a probe). The probe result is
registered, so ``s_axis_tready`` rises one cycle after the probe. With enable at 1 and no abort pending, a
beat that the probe lets in is accepted at most 3 cycles after the first edge that the spacings allow. The
probe lets the beat in when it hits an open slot, when the slot table would drop it, when it has a framing
error or when its format is 3, and the last three are then dropped or discarded (sections 2.3 and 2.4). The
probe searches the tuser and tlast of the offered beat, which are registered in every cycle, also while
enable is 0. Its result is kept until that beat is accepted and still holds at the lookup. A beat let in
because its collective has an expected count of 0 is dropped at its lookup when no slot is free then, also
when a write to COLLECTIVE has changed the count in between. A probe that misses holds the beat until a
slot is freed.

2.3 Lookup and drops
--------------------

The first beat of a chunk is looked up by {collective, offset}. A hit on an open slot adds the chunk to
that slot. A miss opens the lowest free slot with the expected count that the collective table holds at
that moment. The chunk that brings the arrived count to the expected count closes its slot at once. A
later chunk with the same key then opens a new slot. The sums follow the order in which the chunks were
accepted.

A chunk is dropped when its format is 3, when it would open a new slot and its collective has an expected
count of 0, when it would open a new slot and none is free, which only a first beat that the probe let in
for a count of 0 can meet (section 2.2), or when its format differs from that of the open slot that it
hits. A hit on an open slot continues with the expected count captured at allocation, even after the
collective's count has been set to 0. All beats of a dropped chunk are accepted and discarded,
CHUNKS_DROPPED counts the chunk once, and no slot changes. The beats after the first are handled as below.

* A chunk of format 3 counts only in CHUNKS_DROPPED. If its first beat has tlast at 0, the following beats
  are discarded through the next beat with tlast at 1, with no count in FRAMING_ERRORS.
* A BF16 first beat that the table drops still takes its second beat, which is discarded. If that beat has
  tlast at 0, it also counts in FRAMING_ERRORS, and the following beats are discarded through the next
  beat with tlast at 1.
* An FP8 first beat with tlast at 0 is not a drop but a framing error (section 2.4), even when the table
  would drop its chunk, because it is not looked up.

2.4 Framing
-----------

tlast is checked against the format on the first beat of a chunk. An FP8 first beat with tlast at 0 and a
BF16 first beat with tlast at 1 are framing errors. Such a beat counts only in FRAMING_ERRORS, is discarded
and changes no slot. It is not looked up, so it is not counted as a drop. If its tlast was 0, the following
beats are accepted and discarded through the next beat with tlast at 1, and the beat after that is taken
as a first beat.

A BF16 second beat with tlast at 0 still completes its chunk with its data, and the chunk counts as a
contribution. The beat is counted in FRAMING_ERRORS, and the following beats are discarded through the
next beat with tlast at 1.


3 Result stream
===============

A result has the same packing as a chunk of its format (section 2.1). A BF16 result is two beats and an
FP8 result one beat, with ``m_axis_tlast`` at 1 on the last beat and ``m_axis_tuser`` equal to the
chunk's tuser on each beat. The values are the FP32 sums rounded to the format as given in Otter-CRE
specification, Arithmetic. Both FP8 formats saturate, so no E4M3 or E5M2 result is an infinity.

The result stream changed in release 1.1, as given below.

=======  ==============================================================================================
Release  E5M2 result that overflows, or that comes from an FP32 infinity
=======  ==============================================================================================
1.0      An infinity of the sum's sign
1.1      The largest finite E5M2 value of the sum's sign (saturation, as E4M3 results already had)
1.2      As release 1.1
1.3      As release 1.1
1.4      As release 1.1
1.5      As release 1.1 (the 32-slot derivative)
1.6      As release 1.1 (the derivative with STATUS.peak)
1.7      As release 1.1
1.8      As release 1.1 (the derivative with STATUS.peak)
=======  ==============================================================================================

Results leave in the order in which their slots completed, which is the order in which the last
contributions of the chunks were accepted. For traffic without drops this order does not depend on the
timing of either stream.

The output follows AXI4-Stream. ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` come straight from registers. Once ``m_axis_tvalid`` is 1, it and the payload stay stable
until the beat is taken. ``m_axis_tvalid`` does not depend on ``m_axis_tready``. While
``m_axis_tready`` is 0 the results wait in the block and keep their slots, so a long stall of the output
fills the slot table and then holds the input.


4 Register ring
===============

4.1 Frames
----------

A frame is three 16-bit words on consecutive ``ring_clk`` cycles with valid at 1. Its words are given below.

=====  ========  ==============================================================
Word   Bits      Content
=====  ========  ==============================================================
0      [15:12]   kind
0      [11:8]    status (responses only, 0 in requests)
0      [7:0]     hop
1      [15:0]    Register address
2      [15:0]    Write data or read data (not used in a read request)
=====  ========  ==============================================================

The kinds of frame are given below. A write response echoes the write data, and a read response carries
the read data.

======  =====================
kind    Frame
======  =====================
4'h1    Read request
4'h2    Write request
4'h9    Read response
4'hA    Write response
======  =====================

A response carries one of the status codes below.

======  ==============================================
status  Meaning
======  ==============================================
0       Done
1       Core reset, no lasting effect
2       Unmapped address, no effect
======  ==============================================

Every response with a nonzero status carries data 0.

4.2 Addressing and pass-through
-------------------------------

A request is addressed by its hop count. A node that receives a request with hop not 0 passes it on with
hop reduced by 1, so the master sets hop to k for the k-th node after it, counting from 0. A request with
hop 0 belongs to the node that receives it. The node takes it off the ring, performs the access in the
core and then sends a response frame with kind 4'h9 or 4'hA, the status, hop 0, the address and the data.
Responses, and frames of any other kind, pass unchanged.

The node registers each word it passes, with a latency of 3 ``ring_clk`` cycles for every word, so a
frame leaves as three consecutive words. It passes frames in any state of its core, including while it
holds its own access and while the core is in reset. The ring carries one outstanding transaction, so the
master sends no frame while a request is unanswered, and a node's response cannot meet a passing frame.
For the same reason a request for a node that still holds an access cannot occur. The node would take such
a request off the ring and drop it without a response.

4.3 Access timing
-----------------

An access crosses into the ``clk`` domain by a four-phase handshake. Outside a core reset and a pending
abort, the header of the response leaves ``ring_out`` 10 ``ring_clk`` cycles after the header of the
request entered ``ring_in``. A write to ABORT is answered only after the abort has completed (section 6.3).
A new access can meet a pending abort only after a ring reset has discarded the ABORT write, and it then
waits in the core until the abort is done. A write to ABORT, and an access that waits for a pending abort,
is answered within 6 ``ring_clk`` cycles of the abort's completion.

A read has no side effect. A write with status 0 echoes the written data. A write to a read-only register
is answered with status 0, has no effect and also echoes the data.


5 Registers
===========

5.1 Register map
----------------

The registers are 16 bits wide at word addresses. They are listed below. Bits not named read 0.

==============  ==================  ====================  ============  ===================================
Address         Name                Access                Reset         Fields
==============  ==================  ====================  ============  ===================================
0x0000          CONFIG              Read only             see below     [15:12] metal revision, [6:0] SLOTS
0x0001          CONTROL             Read and write        0x0000        [0] enable
0x0002          ABORT               Write only, reads 0   0x0000        [3:0] collective
0x0003          STATUS              Read only (1)         0x0000        [6:0] open slots, [8] table full,
                                                                        [15:9] peak (2)
0x0004          CHUNKS_ACCEPTED     Read, write clears    0x0000        [15:0] count
0x0005          RESULTS_SENT        Read, write clears    0x0000        [15:0] count
0x0006          CHUNKS_DROPPED      Read, write clears    0x0000        [15:0] count
0x0007          FRAMING_ERRORS      Read, write clears    0x0000        [15:0] count
0x0010 + c      COLLECTIVE[c]       Read and write        0x0000        [4:0] expected count
0x0100 + 4s     SLOT_STATE[s]       Read only             0x0000        [15] open, [14] closed,
                                                                        [13:12] format, [3:0] collective
0x0101 + 4s     SLOT_OFFSET[s]      Read only             0x0000        [15:0] offset
0x0102 + 4s     SLOT_COUNT[s]       Read only             0x0000        [12:8] expected, [4:0] arrived
0x0103 + 4s     (reserved)          Read only             0x0000        Reads 0
==============  ==================  ====================  ============  ===================================

(1) A write to STATUS is answered with status 0 and echoes its data, as a write to any read-only register
is. From release 1.6 it also sets STATUS.peak (section 10).
(2) From release 1.6, on ``otter_cre_s32`` only; earlier parts read 0 there.

CONFIG reads ``SLOTS`` in [6:0] and the metal revision of the part in [15:12]; it has no other reset
value. The metal revision tells software which metal-only change a part carries, and changed in release
1.3 as given below.

=======  ===========================  ==============================================================
Release  CONFIG[15:12], metal rev.    CONFIG read
=======  ===========================  ==============================================================
1.0      4'h0                         0x0040
1.1      4'h0                         0x0040
1.2      4'h0                         0x0040
1.3      4'h1                         0x1040
1.4      4'h1                         0x1040
1.5      4'h1                         0x1020, with ``SLOTS`` = 32 (the 32-slot derivative)
1.6      4'h2                         0x2020, with ``SLOTS`` = 32 (the derivative with STATUS.peak)
1.7      4'h1                         0x1040
1.8      4'h2                         0x2020, with ``SLOTS`` = 32 (the derivative with STATUS.peak)
=======  ===========================  ==============================================================

Release 1.4 is a new layout, but its RTL is release 1.3's with the clock gates added, so it carries
release 1.3's change and reads the same revision as release 1.3. Releases 1.7 and 1.8 are new layouts of
releases 1.4 and 1.6 with the input unit repaired, which is no metal-only change, and they read the
revisions of releases 1.4 and 1.6.

Here c is 0 to 15 and s is 0 to ``SLOTS`` - 1. An access to a slot s of ``SLOTS`` or more, or to any other
address, is answered with status 2 and data 0 and has no effect. A free slot reads 0 in SLOT_STATE,
SLOT_OFFSET and SLOT_COUNT, and after a core reset all slots are free.

5.2 Fields
----------

The meaning of each field is given below.

=====================  =====================================================================================
Field                  Meaning
=====================  =====================================================================================
CONFIG.SLOTS           Depth of the slot table
CONFIG.metal revision  Metal-only revision of the part: 0 up to release 1.2, 1 in releases 1.3 to 1.5,
                       2 in release 1.6
CONTROL.enable         ``s_axis_tready`` is 0 from the cycle after this bit is cleared
ABORT.collective       Writing starts an abort of this collective (section 6.3)
STATUS.open slots      Slots that are not free, including closed slots that wait for or are in send,
                       registered one cycle after the slot table
STATUS.table full      Inverse of the registered flag that at least one slot is free
STATUS.peak            Release 1.6: the largest value of STATUS.open slots since the core reset or the
                       last write to STATUS (section 10)
COLLECTIVE.expected    Contributions per chunk of the collective, 1 to 31, or 0 to drop its chunks
SLOT_STATE.open        The slot is allocated and still takes contributions
SLOT_STATE.closed      The last contribution has arrived, and the slot waits for or is in send
SLOT_STATE.format      Format of the slot's chunk
SLOT_STATE.collective  Collective of the slot's chunk
SLOT_OFFSET.offset     Offset of the slot's chunk
SLOT_COUNT.expected    Expected count captured when the slot was allocated
SLOT_COUNT.arrived     Contributions added so far
=====================  =====================================================================================

A slot with both open and closed at 0 is free.


6 Slot table, counters and abort
================================

6.1 Open chunks
---------------

A chunk is open from the acceptance of its first contribution until its last one. The sender must keep at
most ``SLOTS`` chunks open in the slice. A new chunk that finds no free slot holds ``s_axis_tready`` at 0,
and each contribution that would close a slot waits behind it, so more than ``SLOTS`` open chunks stop
the input until an abort frees slots. Closed slots that wait for the output also occupy the table, but they
free themselves once the output takes their results. STATUS gives the number of slots in use and whether
the table is full.

6.2 Counters
------------

The four counters are 16 bits wide and, from release 1.3, saturate: a counter at 16'hFFFF stays at
16'hFFFF when further events come, so a full count is never mistaken for a small one after a wrap. A ring
write of any value clears a counter. Each counter takes its event at most 2 ``clk`` cycles after the
transfer at the port. The events they count are given below.

===================  ========================================================================================
Counter              Event
===================  ========================================================================================
CHUNKS_ACCEPTED      A first beat that updated the slot table (a hit or an allocation)
RESULTS_SENT         The transfer of a result's last beat on the output, counted one cycle later
CHUNKS_DROPPED       A first beat dropped by the slot table (format 3, a format mismatch, an expected
                     count of 0 where it would open a slot, or no free slot where it would open one)
FRAMING_ERRORS       A first beat whose tlast does not fit its format, or a BF16 second beat with tlast at 0
                     (whether its chunk was added or dropped)
===================  ========================================================================================

Each first beat counts in exactly one of CHUNKS_ACCEPTED, CHUNKS_DROPPED and FRAMING_ERRORS. An event in
the same ``clk`` cycle as a clearing write is counted after the clear and leaves the counter at 1, also
when the counter was at 16'hFFFF. A counter at 16'hFFFF reads 16'hFFFF until it is cleared; software that
reads 16'hFFFF knows that at least 65,535 events came since the last clear. Nothing else about the
counters changed. The counting at the top of the range changed in release 1.3, as given below.

=======  ==========================================================================================
Release  Event that finds a counter at 16'hFFFF
=======  ==========================================================================================
1.0      The counter wraps to 0
1.1      As release 1.0
1.2      As release 1.0 (the 900 MHz grade)
1.3      The counter stays at 16'hFFFF (saturation); release 1.3 serves both grades
1.4      As release 1.3; release 1.4 serves both grades
1.5      As release 1.3 (the 32-slot derivative)
1.6      As release 1.3 (the derivative with STATUS.peak)
1.7      As release 1.3; release 1.7 serves both grades
1.8      As release 1.3 (the derivative with STATUS.peak)
=======  ==========================================================================================

6.3 Abort
---------

A write of collective c to ABORT frees the slots of c that cannot complete, for example after a
contributor has failed or after a dropped contribution. From the moment the write reaches the core, no new
first beat and no beat of a chunk that is being discarded is accepted. An owed BF16 second beat is still
taken, and so is a held first beat whose probe has already let it in. Both are taken whatever the value of
CONTROL.enable, so an abort written while enable is 0 completes as well. All open slots of c are freed
once no beat can be accepted, no second beat is owed, and no row is scheduled or in flight. The abort is
done in the same cycle. Acceptance then resumes if enable is 1, and only then is the write answered. If
the sender never sends an owed second beat, the abort waits. Slots of c that had already closed are sent
normally. A pending abort survives a ring reset, because the core keeps the request until the abort is
done.


7 Resets
========

Both resets are active low and asynchronous at the pins, and each is synchronized in its own domain. No
register has an asynchronous reset, so both resets must be asserted at power-up, both clocks must run while
a reset is asserted, and each reset must be held for at least 4 ``ring_clk`` cycles. The core reset clears
the registers at the fourth ``clk`` edge after ``rst_n`` falls (two synchronizer flops, one distribution
register and the register itself), and it is released with the same delay. Neither port takes a transfer
while its domain is in reset. The ring port ignores a word only when ``ring_rst_n`` is low at the edge that
samples it, so a frame that starts in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is served.

``rst_n`` alone clears the collective table, CONTROL, the counters, a pending abort, all slots and all
chunks and results in the block. During the reset ``s_axis_tready`` and ``m_axis_tvalid`` are 0, and
``m_axis_tlast`` is reset to 0. A BF16 result of which one beat has been sent is cut off. After the reset,
``s_axis_tready`` stays 0 until CONTROL.enable is written to 1. A ring access that is in flight in the core
ends with a response of status 1. An access that arrives while the core is in reset is answered with
status 1, its response header leaving ``ring_out`` 7 ``ring_clk`` cycles after the request header entered
``ring_in``, and has no effect. The ring node keeps passing other frames.

``ring_rst_n`` alone resets the ring node and holds the core end of the handshake in reset. The node
discards any frame it holds and any pending access without a response, ignores ``ring_in_valid`` and
drives ``ring_out_valid`` to 0 from the third ``ring_clk`` edge after ``ring_rst_n`` falls. The master
must be reset with the ring or abandon the access. A read that is discarded has no effect, and a write
that had reached the core may have taken effect. A pending abort is kept and completes as usual. The
streams, the slots and the registers are not affected.


8 Concurrent requests
=====================

This section gives the outcome wherever two requests can meet on one address or resource. Where the order
is free, both outcomes are allowed and a testbench must accept either.

8.1 Contributions to one row
----------------------------

Two contributions to the same row of a slot are at least 4 cycles apart, counted between their row issues.
At every distance the later sum is the earlier sum plus the later element, exactly as in the reference
model for the same order. At a distance of 4 the earlier sum is taken from the adder's result register, at
5 from the copy of the write-back, and at 6 or more from the bank. None of the three cases is visible at
the ports, and all must give the model's sums bit for bit. Two chunks to one key, each accepted as soon as
allowed, give distance 4 for each row, and all three distances occur in normal traffic.

8.2 A send and row issue on one bank group
------------------------------------------

Row issue always has priority. The send reads each row from the bank group that row issue leaves free in
that cycle, also when the issued row makes no bank read, so a send never delays the input. The output timing
of a result depends on the input traffic, but its values and its place in the result order do not.

8.3 Two chunks to one new key
-----------------------------

The block makes one lookup at a time, and first beats are accepted at least 4 cycles apart, so a hit and an
allocation cannot meet in one lookup. When two chunks to one new key arrive back to back, the first
allocates a slot and the second hits it, and the slot holds first + second in that order. With an expected
count of 1 the first chunk closes its slot at once, so the second allocates a new slot and two results
leave in input order. When the first chunk takes the last free slot, the second is held until its search
hits that open slot and is then accepted.

8.4 Collective table written during traffic
-------------------------------------------

A slot keeps the expected count that it captured at allocation, so a write to COLLECTIVE[c] affects only
slots of c allocated after the write has taken effect. A chunk that allocates in the cycle of the write
captures either the old or the new count, and the order is free. Results of slots already open do not
change.

8.5 Abort with rows in flight
-----------------------------

An abort waits until all accepted chunks have had their rows written, so no contribution in the pipeline
is lost or added to a freed slot. A chunk that was accepted before the abort reached the core is added
normally, and its slot is freed if it is still open. A first beat that is held on a full table and has
already been let in by its probe is accepted and handled before the abort takes effect. An owed BF16
second beat is accepted during the abort, and the abort waits for it. Both hold with CONTROL.enable at 0
as well. Under full traffic the input is held while the abort drains and frees, and a chunk of c accepted
after that opens a new slot. The ring write and the stream are in different clock domains, so a chunk
offered close to the write may fall on either side and the order is free. For an exact check, the
testbench stops the traffic of c before the write.

8.6 Full table
--------------

A new chunk that finds no free slot is held with ``s_axis_tready`` at 0 and is not accepted. A chunk that
hits an open slot is still accepted, and so is a chunk that is to be dropped or discarded, so
contributions that close slots can pass once they reach the head of the input. The held chunk is accepted
after a slot is freed by a send or by an abort, and it then takes the lowest free slot. The probe reads
the offered beat's own tuser and tlast, also in the first cycle after CONTROL.enable is set to 1. A chunk
let in to be dropped for a count of 0 is dropped at its lookup even when a write to COLLECTIVE sets the
count in between, unless a slot has been freed by then, and then it opens that slot with the new count
(section 8.4).

8.7 Slot readback and counters during traffic
---------------------------------------------

A read of a SLOT register, of STATUS or of a counter returns the state of one cycle during the access.
Each register is read by a separate access, so SLOT_STATE[s] and SLOT_COUNT[s] can come from different
cycles. STATUS lags the slot table by one cycle. A clearing write crosses from ``ring_clk``, so an event
close to it may fall before or after it, and the counter then reads 0 or 1 (section 6.2). The slot number
that a chunk allocates depends on the cycle in which other slots are freed and is visible only in the
readback.

8.8 Resets in mid-traffic and during a ring access
--------------------------------------------------

The outcome of each reset alone and of an access in the first cycle after it ends is given below. A reset
ends when its pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Stream traffic
     - All chunks and results in the block are lost. A result half sent is cut off without its tlast.
     - No effect
   * - Pending abort
     - Cleared. An ABORT write still in flight is answered with status 1.
     - Kept. It completes and frees its slots, and its write gets no response.
   * - Ring access in flight
     - Answered with status 1
     - Discarded without a response. A write that had reached the core may have taken effect.
   * - Ring access that arrives during the reset
     - Answered with status 1 (section 7), no effect
     - Ignored
   * - Ring access in the first cycle after the reset ends
     - Served normally after the synchronizer delay
     - Served normally
   * - Input beat in the first cycle after the reset ends
     - Held until CONTROL.enable is written to 1, then accepted normally
     - Accepted normally
   * - Registers after the reset
     - Collective table, CONTROL and counters at 0, all slots free
     - Unchanged

8.9 Framing error or core reset between the two beats of a BF16 chunk
---------------------------------------------------------------------

When the beat after a BF16 first beat has tlast at 0, it is taken as the second beat and completes the
chunk with its data. It is counted in FRAMING_ERRORS, and the following beats are discarded through the
next beat with tlast at 1. The input is in step again at the beat after that.

When ``rst_n`` asserts between the two beats, the first beat's contribution is lost. The sender still
offers the second beat, which carries the chunk's tuser (BF16) and tlast at 1. After the reset it is taken
as a first beat, found to be a BF16 first beat with tlast at 1, counted in FRAMING_ERRORS and discarded.
The next beat is taken as a first beat, so the input is in step again.


9 Release 1.5: the 32-slot derivative
=====================================

``otter_cre_s32`` is release 1.4's function with ``SLOTS`` = 32. Its ports, their timing, the stream
formats, the ring protocol, the resets and the concurrent requests of section 8 are release 1.4's. The
differences that software and the sender see are listed below.

==============================  ==============================  ==============================================
Item                            Release 1.4 (``otter_cre``)     Release 1.5 (``otter_cre_s32``)
==============================  ==============================  ==============================================
Top module, GDS cell, abstract  ``otter_cre``                   ``otter_cre_s32``
``SLOTS``                       64                              32
CONFIG read                     0x1040                          0x1020
Open chunks the sender keeps    At most 64                      At most 32
Slots s of SLOT_STATE[s],       0 to 63                         0 to 31
SLOT_OFFSET[s], SLOT_COUNT[s]
Ring access to slot 32 to 63    Served                          Status 2 and data 0, no effect
STATUS open slots               0 to 64                         0 to 32
STATUS table full               With 64 slots not free          With 32 slots not free
Slot numbers in registers       6 bits, 0 to 63                 6 bits, bit 5 always 0
==============================  ==============================  ==============================================

A ring read of SLOT_STATE, SLOT_OFFSET or SLOT_COUNT of slot 32 to 63 returns data 0 with status 2, the
answer to any unmapped address, and a write there has no effect. The table fills after 32 open chunks,
so a 33rd first contribution with no free slot holds ``s_axis_tready`` at 0 until a slot is freed by a
result that leaves or by an abort, as section 6 states for ``SLOTS`` chunks.


10 Release 1.6: peak slot occupancy
===================================

Release 1.6 is a metal-only change of release 1.5's ``otter_cre_s32``. It adds one field to STATUS and
reads a new metal revision. Ports, their timing, the streams, the ring protocol, the resets, the counters,
the slot table and every other register are release 1.5's.

10.1 STATUS.peak
----------------

STATUS[15:9], ``peak``, is the largest value of STATUS.open slots since the core reset or the last write
to STATUS, so software can tell how close a workload came to the table's depth.

- Each ``clk`` cycle the peak takes the larger of itself and open slots (STATUS[6:0], which lags the slot
  table by one cycle). A read of STATUS returns that larger value, the peak's next state, from the cycle in
  which the register file answers the read, the same cycle that gives the read's open slots. A read
  therefore never shows open slots above the peak.
- A core reset clears the peak to 0. Reads during a core reset are answered with status 1 (section 4.1).
- A write to STATUS, of any data, is answered with status 0 and echoes its data, as before; the peak is not
  part of the answer. The write also sets the peak to open slots in the ``clk`` cycle in which the register
  file performs it, and from the next cycle the peak takes the larger value again. Open slots rise by at
  most one a cycle, so a write in the same cycle as an allocation leaves the peak one below open slots for
  one cycle, and the next cycle's larger value takes it up to them; no read can fall in that cycle.
- The peak never falls except by a write to STATUS or a core reset: an abort, a result that leaves and a
  drained table leave it as it was.
- With 32 slots the peak is 0 to 32 and STATUS[15] reads 0. A 64-slot part would use all seven bits.

10.2 Differences from release 1.5
---------------------------------

==============================  ==============================  ==============================================
Item                            Release 1.5                     Release 1.6
==============================  ==============================  ==============================================
Top module, GDS cell, abstract  ``otter_cre_s32``               ``otter_cre_s32``
CONFIG read                     0x1020                          0x2020 (metal revision 4'h2)
STATUS[15:9]                    Reads 0                         Peak, 0 to 32
Write to STATUS                 Echoed, no effect               Echoed; sets the peak to open slots
==============================  ==============================  ==============================================

Software that masks STATUS with 0x017F reads the same values from both parts. A part tells which it is by
CONFIG[15:12].


11 Releases 1.7 and 1.8: input unit repair
==========================================

Releases 1.7 and 1.8 are releases 1.4 and 1.6 laid out again with the input unit repaired, so that it
behaves as sections 2.2, 2.3, 6.3, 8.5 and 8.6 state. Everything else is release 1.4's and release 1.6's.
Releases 1.0 to 1.6 differ in the three cases below, which a sender and a driver of those releases must
avoid.

===============================================  ================================  ================================
Case                                             Releases 1.0 to 1.6               Releases 1.7 and 1.8
===============================================  ================================  ================================
A first beat of collective c is let in by the    The lookup can allocate with no   The beat is dropped, or takes a
probe on a full table while COLLECTIVE[c] is 0,  free slot, over the partials of   slot freed in between with the
and a write of COLLECTIVE[c] takes effect        slot 0                            new count
before its lookup
The first probe after CONTROL.enable returns to  It searches the tuser that was    It searches the offered beat
1, on a full table                               on the bus before the disable,
                                                 and a miss can be accepted over
                                                 slot 0
ABORT written with enable at 0 while a BF16      The write is never answered, and  The abort takes the beat,
second beat is owed, or while a first beat       only ``rst_n`` frees the block    completes and is answered
that its probe let in is held
===============================================  ================================  ================================

The first two cases need a full table. A driver that writes ABORT only with CONTROL.enable at 1 never
meets the third.
