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

The register comparison of the two synthesized netlists, as in release 1.1's plan, first named one
register, ``u_regs.response_data_q[12]``. The counters change only their clock gates' enables, which that
comparison did not judge there, so a second comparison took each gate as the enable of its registers. It
named the 16 registers of counter 1, since the checker stops at its first witness, in which only counter 1
is full. The script then patched all four counters alike, because they come from one generate block.

The first sign-off run of the ECO (record r15) failed its ``equiv`` check at ``response_data_q[12]``, and
the proof of the final netlist against the RTL ended undecided after 30 minutes. The RTL then read the
metal revision inside the read mux, whose later selects override CONFIG, while the patch adds the revision
to the old data whenever CONFIG is selected. The two agree wherever one register is selected, which is
every state that the select register reaches, and differ only where CONFIG and another register are
selected together. The RTL now adds the revision to the read data after the mux, as the patch does
(``read_data[15:12] | METAL_REVISION`` when CONFIG is selected), so that the function is the same in every
register state. With that RTL the comparison names ``response_data_q[12]`` and the four counters' clock
gates directly, the second comparison was dropped, and ``tools/compare_registers.py`` lists the gates
apart from the registers. The final netlist is proved equal to the patched RTL in 10 s and, register by
register with clock gates as enables, to its synthesis. The proof against the RTL was seen to fail on
release 1.2's synthesized netlist at ``u_regs.g_counter[1].u_counter_gate.u_icg``.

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

The new wire was planned on M1 to M3 with V1 and V2. New nets are routed on M2 and M3; nets that gain a
pin keep their wire and get a branch. M4 to M9, V3 to V9 and the power grid were to stay as they are,
held by the ``[frozen]`` table's ``layers``, which lists the layers that must not change.

The planned nets with other pins were 39: per counter the four new nets, the enable net, the inverted bit
15, the inverted carry and the reset and clear term (32), for CONFIG[12] two new nets, the data net, the
CONFIG select and the write flag (5), and the tie nets of clusters 6 and 7 (2).

ECO runs
========

Each run is ``make counters-layout`` on release 1.2's final database (commit cad1384 and the edits named
below), with 8 router threads and seed 1. ``eco/wire_changes.py`` compares the start and final DEFs path
by path and gives each changed net with the layers of its changed wires and vias.

.. list-table:: ECO runs (nets: with other pins / with changed wiring)
   :header-rows: 1
   :widths: 6 40 14 40

   * - Run
     - Change and cause
     - Nets
     - Result
   * - 1
     - The plan as written. Each spare is the nearest free one of its type, and only new nets keep to M2
       and M3.
     - 44 / 42
     - Spares from clusters 0, 1, 5, 6 and 7, so one counter's gates lay in three clusters. Branches of
       existing nets ran on M4 to M7 (M1 to M7 and V1 to V6 changed).
   * - 2
     - A group of spares comes from the nearest cluster that holds all of its types. Every net with
       other pins keeps to M2 and M3.
     - 39 / 41
     - The layer rule made the router draw again the M4 and M5 wire of the nets that had it (the reset
       and clear terms lost up to 56 paths), and moved two neighbours. M1 to M6 changed.
   * - 3
     - Nets with wire above M3 route freely.
     - 39 / 40
     - Ten nets are free, and their branches ran up to M6.
   * - 4
     - The ECO's layers widened to M2 to M4, because the reset register's output and the first counter's
       keep term, which no form can do without, run on M4.
     - 39 / 39
     - Only the five nets with wire above M4 changed M5 and M6: the keep terms of counters 1 to 3, the
       first counter's enable and counter 3's inverted bit 15.
   * - 5
     - Each counter takes the first of four gate forms (specification, section 9.6) whose nets lie on M1
       to M4.
     - 40 / 40
     - M1 to M4 and V1 to V3 changed, no neighbour moved. The spares' supply pins had been disconnected
       with their tie inputs, which the DEF showed as explicit supply connections.
   * - 6
     - The spares' supply pins stay connected.
     - 40 / 40
     - Components, pins and special nets equal to the start DEF's. M1 to M4 and V1 to V3 changed, no
       neighbour moved. This is the layout signed off (record r15).

The plan is revised by runs 4 and 5: the layers are M1 to M4 with V1 to V3, and the nets with other pins
are 40, 18 of them new. The ``[frozen]`` table holds M5 to M9, V4 to V9 and the grid, and the goals allow
the 40 planned nets plus 10.

Run 6
=====

The script's log shows the nets that it found and the form that each counter takes:

.. code-block:: text

   eco: comparison: response_data_q[12] by its data, counters 1 by their clock gate
   eco: counter 0: top_bit_n _01888_ (M4), carry _14701_ (M3), carry_n _14702_ (M3), top_bit _14704_ (M2),
        keep net2494 (M4), enable _11040_ (M4)
   eco: counter 1: ... keep _11035_ (M5), ... event_n net70 (M2), enable _11036_ (M5)
   eco: counter 2: top_bit_n _01856_ (M4), keep _14531_ (M5), ... reset _06940_ (M4), clear _11030_ (M3)
   eco: counter 3: top_bit_n _01840_ (M6), keep _14482_ (M5), ... release _11025_ (M4), enable _11026_ (M3)
   eco: counter 0: form keep
   eco: spare_06_nor2_0: rewiring refused while marked do-not-touch (ODB-0370)
   eco: counter 1: form event
   eco: counter 2: form clear
   eco: counter 3: form release
   eco: 18 spares used, 270 left
   eco: 40 nets with other pins, 18 of them new
   eco: 0 DRC violations, 0 antenna violations after routing

The line on ``spare_06_nor2_0`` is the database refusing to disconnect a spare's input while the mark is
set (finding M4); the script then clears the mark on the spares that it uses and their tie nets.

The router kept the wire of every net that gained a pin or changed its driver and drew only the new
branches, in about one second. The three tie nets of the used clusters are the exception: the incremental
session removed their wires whole, as its log says (excerpt in ``tools/README.rst``, section 6), and the
detailed router drew them again inside their clusters on M1 to M3.

.. code-block:: text

   nets with changed wiring: 40, 40 of them with changed pins
   changed elements by layer: M1 110, M2 515, M3 560, M4 261, V1 110, V2 186, V3 173

Timing of the new paths
-----------------------

The slack of the patch's endpoints is given below, from ``make counters-timing`` with the router's
extraction of release 1.2's final database and of run 6's, in the 900 MHz constraints. The design's worst
slack is the same in both: +30.4 ps setup at SS and +8.9 ps hold at FF, on paths that the patch does not
touch.

.. list-table:: Slack of the patch's endpoints, release 1.2 and run 6 (ps)
   :header-rows: 1

   * - Endpoint
     - Setup SS, 1.2
     - Setup SS, 1.3
     - Hold FF, 1.2
     - Hold FF, 1.3
   * - Counter 0 clock gate enable (keep form)
     - +540.2
     - +237.0
     - +90.8
     - +96.5
   * - Counter 1 clock gate enable (event form)
     - +514.1
     - +220.3
     - +129.1
     - +102.5
   * - Counter 2 clock gate enable (clear form)
     - +595.9
     - +167.6
     - +107.4
     - +121.2
   * - Counter 3 clock gate enable (release form)
     - +434.0
     - +193.0
     - +117.6
     - +118.8
   * - ``response_data_q[12]`` data
     - +912.7
     - +844.7
     - +46.2
     - +44.5

Every new path meets 1,111 ps with over 160 ps to spare, so no spare was exchanged and no route was
changed for timing.

Spares used and left
--------------------

Run 6 takes 18 of the 288 spare gates, from three clusters, and 270 are left. No spare is a flop, so a
later change that needs a register cannot be made metal-only on this layout (specification, section 9.5).
The clusters that the patch used are given below, with the middle of each cluster in um; the other 15
clusters keep all 16 gates (4 INVx2, 1 BUFx2, 4 NAND2, 3 NOR2, 1 NAND3, 1 AOI21, 1 OAI21, 1 XOR2) and
their tie cell.

=======  ==============  ============================================  ====================================
Cluster  Middle (um)     Used                                          Left
=======  ==============  ============================================  ====================================
5        (12.5, 44.4)    counter 2: 2 NOR2, 2 NAND2, 1 INV             11: 3 INV, 1 BUF, 2 NAND2, 1 NOR2,
                                                                       1 NAND3, 1 AOI21, 1 OAI21, 1 XOR2
6        (39.0, 36.6)    counter 0: 1 NOR2, 2 NAND2, 1 INV; counter    7: 1 INV, 1 BUF, 2 NAND2, 1 NAND3,
                         1: 2 NOR2, 1 INV; CONFIG[12]: 1 INV, 1 OAI21  1 AOI21, 1 XOR2
7        (39.5, 50.4)    counter 3: 1 NAND2, 2 NOR2, 1 INV             12: 3 INV, 1 BUF, 3 NAND2, 1 NOR2,
                                                                       1 NAND3, 1 AOI21, 1 OAI21, 1 XOR2
=======  ==============  ============================================  ====================================

Cluster 6 has no NOR2 left. The next clusters from the register unit, 1 (about 15 um south) and 11
(about 25 um north), are whole.
