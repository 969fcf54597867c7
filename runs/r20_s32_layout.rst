=====================================================
r20 Release 1.5 layout: macro pins, tree, hold, route
=====================================================

The derivative's frozen netlist (run r18) was laid out in the frozen outline (run r19) with release 1.4's
flow and the derivative's settings, ``s32/s32.tcl`` (``make s32-gds``, four threads, eight in detailed
routing). The whole flow from floorplan to GDS takes about a minute and a half. This record gives the two
layouts made and the flow's figures of the second, which is the one signed off (run r21).

First layout: macro pins off the M4 tracks
==========================================

The first layout stacked the two macros of each column with no gap, as release 1.0 does. Detailed
routing stopped before its first pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_group\[1\].g_macro\[1\].u_sram.u_macro/rdata_out[0]
   (fakeregfile_64x64). 832 pins have none (... rdata_out[0] FN: 2, rdata_out[0] N: 2, ...)

The 832 pins are every signal pin of the four upper macros, two of each orientation. A 64x64 pin is a
0.024 um square on M4 whose centre lies at a multiple of 0.048 um above the macro's origin plus 0.012 um,
which is on the M4 track grid (0.048 um pitch, 0.012 um offset) only when the macro's origin is on that
pitch. The lower macros start on the 2.16 um placement grid, 45 pitches. The 128x64 is 33.6 um high, 700
pitches, so an upper macro abutting it starts on the grid too, but the 64x64 is 28.0 um, 583.3 pitches.
The derivative's settings therefore stack the upper macro 0.176 um above the lower one's top, which puts
it 28.176 um = 587 pitches above the lower one's origin. The gap is wider than the 0.152 um that keeps
the obstructions of back-to-back macros apart in release 1.0. The floorplan check reads the gap from the
settings and passed.

Second layout
=============

The flow's figures of the second layout are listed below against release 1.4's layout (run r17, whose
flow timed 1,111 ps; the derivative's times 1,250 ps).

=========================================  =====================  =====================
Figure                                     Release 1.5            Release 1.4 (r17)
=========================================  =====================  =====================
Starting utilization (floorplan)           54.22%                 54.3%
Wire length after legalization (um)        133,043                not recorded
Scan chains (clk, ring_clk)                8 of 705 to 713, 121   8 of 868 to 869, 117
Spare flops spliced into the chains        32 clk, 4 ring_clk     none
Scan inputs moved by the reorder           3,089                  not recorded
Leaf crossings before and after            3,109 and 584          3,995 and 834
Hold buffers after the tree                1,072                  not recorded here
Hold buffers after routing                 553                    not recorded here
Global route overflow, final report        3 (M4 2, M6 1)         0
Detailed route violations                  0                      0
Worst setup, flow, SS (ps)                 +14.9                  see r17
Worst hold, flow, FF (ps)                  +7.7                   see r17
=========================================  =====================  =====================

The worst setup path of the flow is a lane adder's alignment (``g_lane[1].u_lane.operand_b[3]`` to
``u_add.a1_small[2]``), as in every release, at +14.9 ps. Synthesis maps 68% of the cells in RVT at
1,250 ps (run r18), so the netlist has less margin at its own clock than release 1.4's at 1,111 ps. The
worst hold paths at FF are a stream input with a minimum input delay of 0 (``s_axis_tuser[19]``, +7.1 ps)
and scan connections of the ring chain and of row issue (+7.7 ps and +8.9 ps), below the repair's 10 ps
margin and above zero, as in release 1.4. The three overflowed global-route edges lie in the slot table
north of the middle columns (the tightest area 101% at 44.5, 86.6 um); the detailed router left no
violation.

The layout picture is ``doc/s32_layout.png`` (``make s32-picture``), with the spare flops marked.

Not run
=======

Only the flow's timer ran on this layout; sign-off, the hold count and the clock report are run r21's.
