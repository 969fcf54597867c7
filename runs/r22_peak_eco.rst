========================================================
r22 Release 1.6 ECO: STATUS.peak on release 1.5's layout
========================================================

Release 1.6 was made by the scripted ECO stage ``s32/peak_eco.tcl`` on release 1.5's final database
(``make peak-layout``), as the specification's section 13 plans it. This record compares the plan with
what the stage did, and gives the trials that decided the stage's choices. Every trial ran the whole stage
(about 20 s, eight threads in detailed routing) and timed its endpoints with the router's extraction
(``make peak-timing``). Slacks are at SS, and hold at FF, in the func mode.

Trials
======

The first trial took the flops nearest both registers, allocated the compare before the multiplexers and
routed the changed nets on M2 to M4. The loop failed by up to 290 ps: the compare had taken the NAND2 of
the flops' clusters, so the multiplexers of five bits took NAND2 from clusters 14 to 40 um away, and the
load net fanned out to seven gates over 50 um (188 ps in one OAI21). Each later trial changed what the
paths and the wire report named. The wire report was added from trial 3 on.

=====  ==========================================================  ==========  ==========  ==============
Trial  Change                                                      Loop        Read        Layers changed
=====  ==========================================================  ==========  ==========  ==============
1      Compare first, one load                                     -290 ps     not timed   not measured
2      Flops nearest open slots (12, 08, 13), a load a cluster     +152 ps     -32 ps      not measured
3      Flops 08, 12, 04, read gates and clear first                +150 ps     +27 ps      M1 to M7
4      As 3, changed nets on M2 and M3 only                        +122 ps     +10 ps      M1 to M5
5      Bits north to south, changed nets on M2 to M5               +218 ps     +136 ps     M1 to M5
6      Multiplexers in the flops' clusters, clear after them       +388 ps     +253 ps     M1 to M5
=====  ==========================================================  ==========  ==========  ==============

In trial 2 the worst read path was the write flag through the clear gate, which had come from cluster 10,
54 um away, into the response register; a write blocks the read term, but the timer times the path. Bits
in cluster 13 were 63 um from the response register. In trial 3 and its variants the router moved
neighbours whose wires reach M6 and M7, among them a net of the slot table rerouted whole and, in one
variant, a clock net. Marking the other nets do-not-touch changed nothing. Keeping the changed nets on M2
and M3 left M6 and up alone with the read path at +10 ps, and M2 to M5 with the old nets' wires kept (only
nets that lost a pin drawn again) gave both. Trial 6 is the committed stage.

Stage against the plan
======================

The plan (specification, section 13) and the stage's result are compared below.

====================================  ====================================  ====================================
Item                                  Plan                                  Stage (commit f1023d4)
====================================  ====================================  ====================================
Spare flops                           Six clk flops nearest the registers   ``spare_12_flop_0/1``,
                                                                            ``spare_08_flop_1/0``,
                                                                            ``spare_04_flop_1/0`` for bits 0 to 5
Spare gates                           About 65 (architecture)               85 from seven clusters
Multiplexers                          From the flops' clusters              All 30 gates in clusters 12, 08, 04
Nets with other pins                  117, 85 new, at most 132 rerouted     117 changed, 3 to 8 neighbours moved;
                                                                            sign-off counts 120
Layers changed                        M1 to M5, V1 to V4                    M1 to M5, V1 to V4
Hold buffers                          None unless a path is under 10 ps     None (worst +52.6 ps, estimated)
====================================  ====================================  ====================================

The gates by type and cluster are the specification's table in section 13.4. Spares left: 171 gates
(42 INV, 13 BUFx2, 39 NAND2, 32 NOR2, 14 NAND3, 10 AOI21, 11 OAI21, 10 XOR2), 26 ``clk`` flops and the
4 ``ring_clk`` flops. ``build/peak/layout/eco_spare_uses.txt`` lists each gate with its role, cluster
and distance, and the layout picture ``doc/peak_layout.png`` marks the spares used.

Timing of the new paths
=======================

The endpoints' report on the final database with the router's extraction:

.. code-block:: text

   ss  setup WNS    14.9 ps  hold WNS    27.4 ps
   ff  setup WNS   426.8 ps  hold WNS     7.1 ps
   endpoint spare_12_flop_0/D                        setup SS   439.5 ps  hold SS   115.6 ps  hold FF    53.3 ps
   endpoint spare_08_flop_0/D                        setup SS   388.0 ps  hold SS   195.4 ps  hold FF    89.6 ps
   endpoint spare_04_flop_0/D                        setup SS   428.4 ps  hold SS   117.4 ps  hold FF    55.2 ps
   endpoint u_regs.response_data_q[10]$_DFF_P_/D     setup SS   252.8 ps  hold SS   203.2 ps  hold FF    95.6 ps

The worst loop path (to bit 3's flop, 12 cells) runs from ``open_slots[3]`` through its XNOR (NOR2 and
AOI21 in cluster 09), the carry and XOR of bit 4, the NAND3 and the load's OAI21 in cluster 09, the
buffer of cluster 08 and bit 3's multiplexer. The worst read path goes on from bit 1's multiplexer in
cluster 12 to the response register, 44 um south. The design's worst setup path is release 1.5's lane
adder path, unchanged (+14.9 ps with this extraction, +32.3 ps at release 1.5's sign-off). The shortest new
hold path is the core reset through the last NOR2 into a peak flop (+53.3 ps at FF), so no hold buffer was
added. The stage estimates hold before routing and stops under 10 ps; with the margin set to 60 ps in a
scratch copy it stopped on three flops, and with M5 among the held layers it stopped on the changed nets.

Layers
======

``eco/wire_changes.py`` against release 1.5's DEF (``build/peak/layout/eco_wires.rpt``):

.. code-block:: text

   wires: 125 nets with changed wiring, 117 of them with changed pins
   wires: changed layers M1 M2 M3 M4 M5 V1 V2 V3 V4

Four of the existing nets that the patch joins already ran on M5 (open slots bits 0 and 3, the write flag
and its inverse). The layer range of the changed nets is given by the router's own per-net command
through ``tools/route_hooks.tcl``: OpenROAD's ``set_routing_layers`` alone left the patch's nets on M6 and
M7 (tried once, stopped by the stage's check of the layers above M5).

Not done here
=============

The stage was run on one seed and one thread count; its result repeats (DEF ``806525129039`` twice).
No hold repair was exercised, since no new path needed one.
