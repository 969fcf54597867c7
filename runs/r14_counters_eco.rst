=========================================================
r14 Release 1.3, metal-only ECO of the saturating counters
=========================================================

Release 1.3 makes the four event counters saturate at 16'hFFFF and reads the metal revision 4'h1 in
CONFIG[15:12] (Otter-CRE interface, sections 5 and 6.2). It is made on release 1.2's final database by
connecting spare gates and routing, with every cell in its place and size. make copies the sources into
``build/counters/src``, applies the release 1.1 patch and ``eco/counters_saturate.patch``, synthesizes the
copy at 1,111 ps with release 1.2's settings, compares the netlist with release 1.2's, and runs
``eco/counters_saturate.tcl`` on release 1.2's final database. This record gives the plan, which was
written before the first ECO run, and the ECO runs.

Plan
====

Changed logic
-------------

The register comparison of the two synthesized netlists, as in release 1.1's plan, names one register,
``u_regs.response_data_q[12]``. It does not judge clock gates, and the counters change only their clock
gates' enables, so a second comparison takes each gate as the enable of its registers. It names the 16
registers of counter 1 and the NAND2 that drives its gate's enable. The checker stops at its first witness,
in which only counter 1 is full, so it names one counter. The four counters come from one generate block,
and the script patches all four alike. The proof of the final netlist against the patched RTL compares
each clock gate's input, and it was seen to fail on release 1.2's synthesized netlist at
``u_regs.g_counter[1].u_counter_gate.u_icg``.

Gate-level patch
----------------

The patch is given in the specification, section 9.6. For each counter the script finds by query, among
the inputs of the gate that forms bit 15's next state, the inverted carry into bit 15 and the net that is
high unless the counter is reset or cleared. It tells them apart by their values: the carry is evaluated
from the Liberty functions with bits 0 to 14 set, and the reset and clear term with the reset register
set and with the counter's select register clear. The inverted bit 15 is the flop's QN. The old enable
driver moves to a new net, and four spares drive the clock gate's enable wire:

=====  ======  ==========================================  ================================================
Step   Gate    Inputs                                      Output
=====  ======  ==========================================  ================================================
1      NOR2    bit 15 inverted, carry inverted             full (all 16 bits at 1)
2      NAND2   full, reset and clear term                  hold_n
3      NAND2   old enable, hold_n                          enable_n
4      INV     enable_n                                    the clock gate's enable net
=====  ======  ==========================================  ================================================

For CONFIG[12] the inverter that drove the response register's data input moves to a new net, an INV
spare inverts it, and an OAI21 spare drives the data input with ``data_old | (select CONFIG & ~write)``
from the CONFIG select flop's QN and the true write flag, which an existing inverter gives.

No event net changes. The event wires come from the input unit on the west side and from the send path on
the east side, and a patch at the event input of each enable would have redrawn them. The patch at the
enable output touches only nets of the register unit.

Spares, layers and nets
-----------------------

The patch takes 18 spares: eight NAND2, four NOR2, five inverters and one OAI21. Clusters 6 and 7, 8 to
12 um from the counters' clock gates, hold all of them, and the script takes the nearest free spare of
each type from the middle of the cells that it connects.

The new wire is planned on M1 to M3 with V1 and V2. New nets are routed on M2 and M3; nets that gain a
pin keep their wire and get a branch. M4 to M9, V3 to V9 and the power grid must stay as they are, which
the ``[frozen]`` table's ``layers`` holds.

The planned nets with other pins are 39: per counter the four new nets, the enable net, the inverted bit
15, the inverted carry and the reset and clear term (32), for CONFIG[12] two new nets, the data net, the
CONFIG select and the write flag (5), and the tie nets of clusters 6 and 7 (2). Sign-off's goals allow 39
plus 21 nets that the router may shift nearby, 60 in all, and no cell added, removed, moved or resized.
