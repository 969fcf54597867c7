=======================
Otter-CRE design review
=======================

1 Findings
==========

The plan of Otter-CRE was reviewed against the requirements before design work began, by reading and
arithmetic alone, and every finding came with a concrete failing case. The plan was then fixed (R1 to
R9). The later change to the row pipeline was reviewed in the same way, and its cases (S1 to S4) were
settled in the specification. Each finding is listed below with its fix and the testbench run (by its
plusarg) or the report that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two contributions to one row at distance 4. The match looked at A3 and the WB copy while the
       earlier row was still in A2, so the later row read the bank before the write and the earlier
       contribution was lost.
     - High
     - The match is made in the issue cycle against the rows in A2 and A3, which sit in A3 and the WB
       copy when the operand is selected.
     - ``+test=distance``, ``+test=workload``, RTL assertion R1 in every run
   * - R2
     - BF16 results at an expected count of 1, one chunk every 4 cycles. A two-beat output buffer let a
       send start only with both entries free, so the table filled and the input fell to one chunk per 5
       to 7 cycles.
     - High
     - Four buffer beats credited per beat, plus the output register. A send starts as soon as its one or
       two beats fit in the buffer, so it starts while the previous result drains.
     - ``+test=bf16_single``
   * - R3
     - More new chunks than slots, none of them complete (65 at ``SLOTS`` = 64). The next new chunk held
       the input, every closing contribution waited behind it, and the slice hung until reset. A dropped
       contribution also left its slot open.
     - High
     - The sender keeps at most ``SLOTS`` chunks open. ``SLOTS`` and a table-full flag are readable, and
       an abort frees the open slots of one collective. A held miss is never an accepted beat.
     - ``+test=full_table``
   * - R4
     - A ring write completed, then ``rst_n`` alone cleared the core's side of a toggle handshake, and
       the core repeated the write after the reset. Other orders lost a write reported as done, or made
       a spurious access after ``ring_rst_n`` alone.
     - High
     - Four-phase level handshake. The core end is held in reset while either domain is in reset, the
       ring end answers with status 1 while the core is in reset, and the minimum reset pulse is 4
       ``ring_clk`` cycles.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - R5
     - A slot is open when ``rst_n`` asserts. Its clock gate opens only to allocate, update or free it, so
       the synchronous reset never reaches it and the slot leaves reset still open.
     - Medium
     - The distributed reset is part of the enable of every clock gate over registers with a reset.
     - ``+test=core_reset``, gate-level simulation from a random start state
   * - R6
     - In scan shift the macros' address and enable registers carry pattern bits, so a read and a write
       of one address meet about once in 512 cycles. The kit's macro model also has other ports than its
       LEF and combines writes by OR.
     - Medium
     - The memory wrapper holds the macro enables low while ``scan_en`` is 1. The project's own macro
       model has the LEF's pins, overwrites on write, and returns a corrupted word on a collision without
       stopping.
     - Scan shift simulation through every chain, gate-level simulation from a random start state
   * - R7
     - Four macros stacked per column fix the core height at about 138 um. A ratio of 1.3:1 then needs
       106 um of width and 5,660 um² of cells at 54%, against an estimate of 4,650 to 5,250 um², which
       gives 1.37 to 1.49:1.
     - High
     - Macro columns two macros high in a two by two block of lane-pair tiles, and a near-square outline
       sized from the trial netlist.
     - Floorplan check in CI on the placed trial netlist (aspect ratio and utilization)
   * - R8
     - FP8 chunks A and B back to back with the ready raised before A's format was known. B was accepted
       one cycle after A, its rows waited behind A's, and its row 3 was written 13 cycles after its
       acceptance.
     - Medium
     - Acceptance is paced to row issue. First beats are accepted at most every 4 cycles, and a BF16
       second beat at the earliest 2 cycles after its first.
     - RTL assertion R8 in every run, ``+test=workload``
   * - R9
     - A hand-built clock trunk over about 108 clock gates leaves the gated branches unbalanced. The kit
       gave 84 ps of skew with 72 gates, above the limit of 80 ps, so the planned 60 ps had no basis.
     - Medium
     - The tree builder builds the whole tree from the south entry, the macro clock pins are hung on the
       register tree after it, and the budget is set from the first trial tree.
     - Clock report at SS and FF on the routed, extracted database
   * - S1
     - BF16 chunks back to back with the lookup before acceptance. The next first beat is offered only
       after the previous second beat is accepted, and it must be registered and searched before the
       ready can rise, so a chunk is accepted at best every 5 cycles.
     - High
     - Fixed. While a slot is free, the first beat is accepted before its lookup, a second beat register
       holds the following beat, row r issues at E2 + r, and row 3 is written at E10. Same-row distances
       of 4, 5 and 6 or more all occur.
     - ``+test=distance``, ``+test=workload``
   * - S2
     - An abort under full traffic. The abort waited for an empty row pipeline, which never empties while
       a chunk arrives every 4 cycles, so the abort did not complete and a full table stayed full.
     - High
     - Fixed. From the write no new first beat is accepted, an owed BF16 second beat is still taken, the
       accepted chunks are written, the open slots of the collective are freed, acceptance resumes, and
       only then is the write answered.
     - ``+test=full_table``
   * - S3
     - ``rst_n`` asserts between the two beats of a BF16 chunk. After the reset the orphan second beat was
       taken as a first beat, and with framing by format alone every later BF16 chunk was split across
       the wrong beats.
     - Medium
     - Fixed. tlast is checked against the format on every first beat, so the orphan (BF16, tlast at 1)
       is dropped as a framing error. After a missing tlast the beats are discarded through the next
       tlast.
     - ``+test=framing``, ``+test=core_reset``
   * - S4
     - ``ring_rst_n`` alone during a ring access. An error response was promised for an access in flight
       at either reset, but the ring reset clears the node that would send it.
     - Medium
     - Settled in the specification. A ring reset discards the access without a response, and a write
       that had reached the core may have taken effect. A core reset answers with status 1, also for an
       access that arrives during it.
     - ``+test=ring_reset``, ``+test=core_reset``


2 Speed grade
=============

The plan of release 1.2, a 900 MHz grade of release 1.1's function in release 1.0's outline and pins, was
reviewed against the budgets and at the changes of mode and limits before any work on it. Its four
findings (G1 to G4) were folded into the plan and are listed below with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The grade's sign-off runs the workload at the first clock of its design description. Taken over
       from release 1.1, that is 1.25 ns, so the power check fails (the clock is more than 1% off the
       constraints' 1,111 ps) and the IR check uses the macro power of 800 MHz.
     - High
     - The grade's copy of the sources gets its own design description with ``clk`` at 1.111 ns, and
       its sign-off configuration includes the 900 MHz limits with 2.82 mW per macro.
     - Sign-off power and IR items of the grade with the workload at 1.111 ns (runs r12 and r13)
   * - G2
     - The floorplan check fixed the 1.x macro arrangement as a common rule, so it would forbid any macro
       move that the grade needs, or fail CI on the grade's placed design.
     - High
     - Common rules are only what the requirements fix. The arrangement and the utilization band are
       read from each grade's settings.
     - Floorplan check on the grade's placed design, seen to fail on the bad inputs of r06 (run r12)
   * - G3
     - About 12% more power raises the block's static drop and lowers the share of the 3% left to the
       top, and the top's stream balance to the clock latency of 1.x does not carry over to the grade.
     - High
     - The integration notes give the grade's power, drop per rail and the top's share, and its clock
       latency at SS and FF, to which the top rebalances the receive parser and transmit scheduler.
     - Integration notes, sections 2.4 and 9, from the grade's sign-off run and clock reports (run r13)
   * - G4
     - Spare cells and the repair that 1,111 ps needs add area against a placed-utilization band of
       53.5% to 56.0%.
     - Low
     - Spare cells are counted on a line of their own and left out of the starting figure.
     - Floorplan check on the grade (runs r12 and r13)


3 Metal-only counter change
===========================

The plan of release 1.3, saturating event counters and a metal revision in CONFIG as a metal-only ECO of
release 1.2, was reviewed once by reading, in ordinary operation, at limits and mode changes, and against
the budgets. Its four findings (M1 to M4) were folded into the plan and are listed below with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Tests that count every counter to 16'hFFFF take about 655,000 cycles and cannot fit the bench's
       time at gate level.
     - High
     - The final netlist's simulated rate was measured first (about 3,200 to 3,700 cycles per second,
       so about three minutes a run). The CONFIG read and the clearing checks stay in the twelve runs,
       the full count runs at RTL as an extra bench that coverage and mutants play, and the proof of the
       final netlist against the patched RTL covers the gates.
     - The measured rate, the twelve runs and the extra bench, the final netlist's proof (runs r14 and
       r15)
   * - M2
     - Rerouting whole event nets from the east and west edges would cross the macro columns on M5 to
       M7, so a plan of few layers fails the frozen ``layers`` check and lands in DRC windows that were
       never drawn.
     - High
     - The patch changes no event net except one local inverter output, every net keeps its wire and
       gets a branch, and each counter takes a gate form whose nets lie on M1 to M4 alone.
     - The ECO run's count of rerouted nets and changed layers, sign-off's frozen check, and the DRC
       windows of the changed wires (runs r14 and r15)
   * - M3
     - For the 800 MHz top, release 1.3 carries release 1.2's clock tree and latency, so a top balanced
       to release 1.x loses margin at the streams.
     - High
     - The integration notes tell an 800 MHz top that used release 1.0 or 1.1 to rebalance to release
       1.2's latency, and the hand-off gives constraint views at 1,250 ps as well as at 1,111 ps.
     - Integration notes and the constraint views at 1,250 ps with their check (run r15)
   * - M4
     - The spares and tie nets are marked do-not-touch, so the first rewiring stops.
     - Low
     - The script clears the mark on the spares that it uses and on their tie nets, and sets it again on
       every spare left and on the tie nets once they are routed.
     - The ECO run's log, which shows the database refusing the first rewiring while the mark is set
       (run r14)


4 Power and area recovery
=========================

The plan of release 1.4, a new layout of release 1.3's function with clock gates on the macros' ``rclk``
and ``wclk`` and fewer hold buffers, signed off for both parts, was reviewed once by reading, in ordinary
operation, at limits and mode changes, and against the budgets. Its five findings (P1 to P5) were folded
into the plan and are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A gate enable registered one cycle early from row issue's schedule, with the two beats of a BF16
       chunk apart (``s_axis_tvalid`` low between them). The first row of the late second beat is
       announced only by its acceptance, one cycle before the read, so the early enable is low, ``rclk``
       gets no edge while ``ren_in`` is 1, and the macro returns the previous word. The send path's read
       of the other group rests on the same decision. The review took the locked bench to have no run
       with a gap between beats. The count of run r16 found nine, ``+test=random +seed=1`` with 113 of
       its 138 BF16 chunks.
     - High
     - An early enable must be a superset of the access, open whenever a beat can be accepted or a send
       is queued, and ``ren_in`` and ``wen_in`` still decide the access. Assertions in the wrapper
       require the gate to be enabled in every cycle with a read or write enable.
     - The bound check ``tb/macro_clock_check.sv`` in every bench run on the patched RTL and on the
       final netlist, with no access missing its macro clock edge and no stray edge (run r17). The
       locked run ``+test=random +seed=1`` holds ``s_axis_tvalid`` low between the beats of 113 of its
       138 BF16 chunks, so no run of its own was added. The wrapper assertions cannot fire while each
       gate enable is the access enable itself, so they guard only a later early enable
   * - P2
     - The gates hung on the register tree's leaves, as the macro pins were. Each macro pin is then one
       gate delay after the lane flops, which takes that delay from the SRAM read path at SS (218 ps
       from clock to read data, then the operand multiplexer) and adds hold demand at FF on the 640 timed
       macro inputs, whose Liberty hold checks are 50 ps.
     - Medium
     - Each gate is hung one gate delay ahead of the leaves, on the ungated tree net whose arrival plus
       the gate's delay comes nearest the registers' mean arrival.
     - Macro-pin latency against the lane flops at SS and FF in the clock report (run r17)
   * - P3
     - With ideal clocks before the tree, the gate's clock pin and the macro pin both arrive at zero. An
       enable with less slack than the gate's delay passes placement and fails only after the tree, when
       the fix is an RTL change.
     - Medium
     - Before the tree the gates' clock pins get an ideal latency earlier by the gate's delay, and the
       enable is judged again at the first trial tree.
     - Enable slack at placement and at the first trial tree (run r16)
   * - P4
     - The hold repair margin taken down to the 1.3 ps agreement of runs r07, r10 and r13 gives away
       about 8.7 ps at FF. That agreement was measured on a design repaired to 10 ps everywhere, and the
       repair after the tree (4,174 of 4,718 buffers in the review's figures, 4,442 of 5,071 in the
       signed-off layout) works on estimated wires, so hold at sign-off would end near zero with no room
       for a later metal-only release.
     - Medium
     - Both repair margins stay at 10 ps. The count is brought down through the kit's hold delay cells
       and the stitching order after the tree.
     - Hold buffers by class and cause before and after (runs r16 and r17), sign-off hold at SS and FF (run r17)
   * - P5
     - Fewer hold buffers shrink the count that the SLVT share divides. At 33,872 cells the 32% bound
       allows 10,839 SLVT cells, 29.96% of release 1.2's count, so a release 1.2 share above that would
       fail in release 1.4 with the same cells.
     - Low
     - None needed. Release 1.2's share is 8.7% (3,110 of 35,628 cells in the layout target check),
       which becomes about 9.3% at the hold buffer target.
     - SLVT share in the layout target check

5 The 32-slot derivative
========================

The plan of release 1.5, the derivative ``otter_cre_s32`` of release 1.4's function at ``SLOTS`` = 32 with
eight 64x64 register files, its own outline and spare flops, was reviewed once by reading, in ordinary
operation, at limits and mode changes, and against the budgets. Its six findings (D1 to D6) were folded
into the plan and are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The plan scaled the cells' 4.09 mW of release 1.4's 800 MHz part (run r17) by the cell count to
       3.4 mW and set a goal of 30.0 mW with 0.2 mW of margin. The 32 slots removed are idle in the
       workload, which allocates the lowest free slots and keeps at most two open, and their entries are
       gated, so they save little beyond leakage, while the spare flops add clock-pin load. The goal would
       fail with nothing wrong. The macros take 26.38 mW of the 30.47 mW (run r17).
     - High
     - Goal at most 30.5 mW, release 1.4's 800 MHz figure, at 1,250 ps.
     - Sign-off's ``power_mw`` goal, with the breakdown against run r17's (run r21)
   * - D2
     - A ring run whose vector expects ``SLOTS`` = 64 fails at 32, and a vector generated again is not
       byte-equal as the plan said. A ring read of slot 40 through a 6-bit field indexes a 32-entry
       table: X on the RTL, slot 8's entry on a netlist that drops bit 5. Back-pressure holds completed
       slots until they are read out, so a case's open chunks understate its occupied slots.
     - Medium
     - Every case whose expected data holds ``SLOTS``, the table-full flag or a slot number, or whose
       occupied slots exceed 32, is generated again. The generator reports occupied slots, a comparison
       names each changed case, and slots 32 to 63 read zero with status 2.
     - A ring run reading ``SLOTS`` and slots 0, 31, 32 and 63 on the RTL and the final netlist, and the
       vector comparison (run r21)
   * - D3
     - "Constraints are release 1.4's" means 1,111 ps, since release 1.4 was laid out at the 900 MHz
       grade. Built there, each stage loses 139 ps, the netlist that fixes the outline grows with upsizing
       and SLVT, and power at 900 MHz puts the macros' clock pins near the goal alone.
     - Medium
     - The derivative is built and signed off to the 800 MHz set alone: 1,250 ps,
       ``constraints/func.sdc`` and release 1.0's limits, and the power goal is at 1,250 ps.
     - Sign-off's timing and power items against the derivative's limits, and the clock period in the
       power report (run r21)
   * - D4
     - The 64x64 macro has 18 M4 supply stripes of each net at 1.536 um pitch, against 44 at 0.768 um on
       the 128x64, so M5 straps pitched as before make about 2.4 times fewer connections into each
       macro, while the workload draws about 3.3 mW a macro.
     - Medium
     - The M5 straps over the macros are placed at half the pitch so that each lands on every stripe of
       its net (126 to 152 vias of each net a macro, against 129 to 176 in release 1.0), and the drop at
       the macro pins is read from sign-off's IR report.
     - Sign-off's IR item, and the drop at the macro pins in the record (run r21)
   * - D5
     - The plan's area was low: 4,834 um² less 32 slots of about 23 um² plus about 57 um² for release
       1.4's function is about 4,155 um², not 4,050, so 54% gives about 11,160 um², not 10,980 um².
     - Low
     - Figures corrected, and the trial netlist fixes the outline. The rule of release 1.0 sizes it from
       the synthesized cell area (3,480.6 um²), which gives 9,913 um² of core at 54%, below the
       corrected estimate, since 4,834 um² was release 1.0's area at placement.
     - The floorplan check's starting utilization on the derivative (runs r18 and r21)
   * - D6
     - Spare flops clocked from the ``clk`` tree cannot take a register change in the ring node or the
       register file's ring end, which run on ``ring_clk``.
     - Low
     - The two clusters nearest the ring node also get two ``ring_clk`` flops each.
     - The spare list in the specification (section 12.8), the layout picture and scan shift through
       every chain (runs r20 and r21)


6 Peak slot occupancy as a metal-only ECO
=========================================

The plan of release 1.6, STATUS.peak on the derivative as a metal-only change of release 1.5's layout
with its spare flops, was reviewed once by reading, in ordinary operation, at limits and mode changes, and
against the budgets. Its five findings (E1 to E5) were folded into the plan and are listed below with the
test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The response register loads in the cycle of a write to STATUS with the STATUS select and the write
       flag at 1, and the peak flops still hold the old peak. A read term of select and peak alone puts
       the peak into the echo of the write (0x0A00 with a peak of 5), against the echo rule.
     - High
     - The read term is the STATUS select, not the write flag, and the peak's next state, as release 1.3
       gated CONFIG[12]. The RTL adds the field to the read data after the register mux.
     - A directed write to STATUS with a nonzero peak whose echo is checked, on the RTL and the final
       netlist (run r23)
   * - E2
     - With five slots open and the peak at 5, an allocation makes open slots 6 a cycle before the peak
       follows, so a read in that cycle shows open slots 6 and peak 5, and a check of open slots at most
       peak fails on a correct design, by the ring's phase.
     - Medium
     - A read returns the peak's next state, the larger of the peak and open slots in the cycle of the
       read.
     - The check of open slots at most peak at most 32 on every STATUS read of every run (run r23)
   * - E3
     - A write to STATUS with ten slots open and the peak at 12 should set the peak to 10 at once. A gate
       design that loads only when open slots equal the peak plus one, with a clear to 0, would stay at
       0 until open slots fall to 0 and rise again, and the proof would still pass against RTL written
       the same way.
     - Medium
     - A write to STATUS sets the peak to open slots, so the peak is never below open slots less one;
       the testbench asserts that invariant and the rise of at most one slot a cycle on the RTL.
     - The directed write with slots in use, and the bound assertion of the peak's definition in every
       RTL run (run r23)
   * - E4
     - About 65 spare gates from about seven clusters 45 to 55 um from the register file, with one AOI21
       and one OAI21 a cluster, so one nearest cluster a group cannot serve, and a loop of about 11 x1
       levels with no budget at 1,250 ps.
     - Medium
     - The specification counts the gates by type against the clusters within reach and budgets the loop
       and the read path at SS with estimated wire before the patch (section 13 of the specification);
       the compare is an equality under E3's invariant; the multiplexers come from the flops' clusters,
       and the spares are taken type by type from the nearest clusters.
     - The spares used and left by type and cluster, and the worst new setup and hold paths at sign-off
       (runs r22 and r23)
   * - E5
     - Releases 1.4 and 1.5 were laid out again from release 1.3's RTL, so CONFIG[12] is synthesized
       logic there and the revision cannot move from 1 to 2 by an added OR term alone. Each cluster also
       holds one XOR2, which the plan left out of the mix.
     - Low
     - The change masks CONFIG[12] and sets CONFIG[13], and the RTL changes the revision; the XOR2 is
       counted with the other spares.
     - The equivalence proof of the final netlist, and a ring read of CONFIG (0x2020) on the final netlist
       (run r23)
