=====================================
r10 Closing sign-off, frozen outline
=====================================

The layout of the flow with the frozen outline (r06) and the timer correlated
with sign-off (r07) was built with ``make lec final gds check-layout
clock-report`` in 5 min 45 s at commit 1d0d7ba and signed off with ``signoff run
signoff/otter_cre.toml -j 8 --record`` in 17 min 0 s (RTL
frozen at d7db934). The locked limits now plan about 28,000 cells and bound the
die area to 13,106 um². Every check ran, in the func and shift modes at the SS,
TT and FF corners, and the die-area goal passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 56 s
         note: the design has 27991 of the 56000 cells planned
   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 725 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1009 s
         note: survivor 28 (all): rtl/cre_send.sv:294: u_send.round_valid_q stuck at 1 ...
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS otter_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO read the router's extraction, found nothing to repair (setup +20.6 ps
at SS, hold +9.8 ps at FF in its own session) and kept the routed database.
The final DEF and GDS have the same SHA-256 as those of r07 (``789c855f48a4``
and ``b75bfe63821e``).

.. list-table:: Main figures of the run (``build/signoff/otter_cre/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +33.4 / +321.9 / +428.1 ps
   * - Hold slack, func, SS / TT / FF
     - +29.8 / +16.5 / +9.2 ps
   * - Setup slack, shift, SS / FF
     - +4,446.0 / +4,712.6 ps
   * - Clock latency and skew (sign-off's own)
     - 185.4 ps mean at SS, 27.5 ps skew, clock slew 35.4 ps at TT
   * - Port skew
     - 8.9 ps
   * - Power, workload run
     - 59.86 mW, of which 55.53 mW in the macros
   * - Static drop
     - 0.69% VDD (4.82 mV), 0.75% VSS (5.24 mV)
   * - Die, core, utilization
     - 114.48 x 114.48 um (13,106 um²), core 12,135 um², 64.7% at the end
   * - Cells
     - 28,002 synthesized, 35,714 placed (sign-off's count)
   * - Router violations, DRC violations
     - 0, 0
   * - Wire length
     - 213,380 um on M2 to M7
   * - Coverage
     - 99.5% of lines, 99.3% of branches
   * - Mutants caught
     - 29 of 30 over all modules, 20 of 20 in control logic

The project's own checks on the same layout all passed. The clock reports and
hand-off checks read sign-off's extraction
(``make -j6 handoff VIEW_PARASITICS=build/signoff/otter_cre/parasitics``).

.. code-block:: text

   clock SS: insertion mean 185.4 min 165.8 max 201.1 ps, skew 35.3 ps
   clock FF: insertion mean 116.6 min 105.9 max 126.7 ps, skew 20.9 ps
   layout targets: aspect ratio 1.000, starting utilization 54.0%, SLVT share 6.8% (2402 of 35186)
   hand-off constraints: func and shift at SS, TT and FF, each within 1 ps
   timing model SS: within 2 ps or 2% (largest difference 0.65 ps)
   timing model FF: within 2 ps or 2% (largest difference 0.41 ps)
   abstract check: otter_cre 114.48 x 114.48 um, 619 signal and 2 supply pins, obstructions over M1 to M9
   scan shift: 9 chains of 7064 flops passed
   xcheck: 597 core cycles and 75 ring cycles checked (synthesized and final netlists)

Worst setup paths
=================

The five worst setup paths of the func mode at SS are listed below from
``timing/func/SS/setup.rpt``. The shift mode has more than 4.4 ns of setup
slack everywhere.

.. list-table:: Worst setup paths, func mode, SS
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
   * - +33.4
     - ``g_lane[1].u_lane.operand_a_high[9]``
     - ``g_lane[1].u_lane.u_add.a1_small[0]``
   * - +34.2
     - ``g_group[0].g_macro[2].u_sram.u_macro`` (read)
     - ``u_send.g_beat[2].g_quarter[1].quarter_q[17]``
   * - +34.3
     - ``g_group[0].g_macro[2].u_sram.u_macro`` (read)
     - ``u_send.g_beat[0].g_quarter[3].quarter_q[17]``
   * - +35.4
     - ``g_group[0].g_macro[2].u_sram.u_macro`` (read)
     - ``u_send.g_beat[2].g_quarter[3].quarter_q[17]``
   * - +35.4
     - ``g_lane[7].u_lane.operand_b[0]``
     - ``g_lane[7].u_lane.u_add.a1_small[22]``

The first group is the alignment stage of a lane's adder. The exponent
difference and the swap of the operands run through a ripple chain of full
adders before the small operand is selected:

.. code-block:: text

   0.2021 ^ g_lane[1].u_lane.operand_a_high[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5168 ^ _44170_/CON (FAx1_ASAP7_75t_R)
   ...      six more FAx1 carry stages, 46 to 56 ps each
   0.8525 ^ _44177_/Y (XNOR2x2_ASAP7_75t_R)
   1.3295   data arrival time
   0.0334   slack (MET)

The second group is the read of a register file macro into the rounding of the
send path. The macro's typical-only read delay carries the 10% derate, and the
rounding logic then takes 18 gate levels:

.. code-block:: text

   0.2118 ^ g_group[0].g_macro[2].u_sram.u_macro/rclk (fakeregfile_128x64)
   0.4516 ^ g_group[0].g_macro[2].u_sram.u_macro/rdata_out[56] (fakeregfile_128x64)
   0.7279 ^ _38326_/Y (OA33x2_ASAP7_75t_SL)      fanout 18
   1.2694 v _38412_/Y (INVx1_ASAP7_75t_R)
   0.0342   slack (MET)

If the margin had to grow, the adder's exponent compare would first be given a
parallel prefix structure or mapped to faster cells, since its carry chain sets
the path. For the macro read, the rounding's wide select (the OA33 of fanout 18)
would be duplicated or moved nearer the output buffer quarters, and the read
data registered before rounding would be the larger step, at one cycle of
latency.

Worst hold paths
================

The five worst hold paths are the same in the func and shift modes at FF, from
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``. Each is a scan
connection, from one flop's QN straight to the next flop's SI, so the scan
enable does not take them out of the func mode.

.. list-table:: Worst hold paths, func and shift modes, FF
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
   * - +9.2
     - ``u_slot_table.g_entry[28].entry_expected_q[2]``
     - ``u_slot_table.g_entry[29].entry_expected_q[2]`` (SI)
   * - +9.3
     - ``g_lane[0].u_lane.writeback_copy[0]``
     - ``g_lane[0].u_lane.u_add.sum[31]`` (SI)
   * - +9.4
     - ``u_send.g_beat[3].g_quarter[1].quarter_q[5]``
     - ``u_send.g_beat[1].g_quarter[0].quarter_q[44]`` (SI)
   * - +9.7
     - ``u_slot_table.g_entry[45].entry_expected_q[4]``
     - ``u_slot_table.g_entry[46].entry_expected_q[4]`` (SI)
   * - +9.7
     - ``g_lane[2].u_lane.u_add.sum[9]``
     - ``g_lane[2].u_lane.writeback_copy[3]`` (SI)

The worst one shows what limits all five. The launching and capturing flops sit
behind two clock gates of the same leaf, and the capturing branch is 20 ps
later, which the 33 ps clock-to-QN only just covers:

.. code-block:: text

   0.1081 ^ u_slot_table.g_entry[28].entry_expected_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1417 v u_slot_table.g_entry[29].entry_expected_q[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1284 ^ u_slot_table.g_entry[29].entry_expected_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0100    0.1384   clock uncertainty
  -0.0126    0.1258   clock reconvergence pessimism
   0.0067    0.1325   library hold time
   0.0092   slack (MET)

The route stage and the ECO repair hold to a margin of 10 ps on the router's
extraction, which reads these paths 0.6 ps better than sign-off. If the margin
had to grow, the hold margin of the repair would be raised by the missing
picoseconds, and the scan stitching would order each chain so that a flop feeds
the next one in the same gated branch where it can, which takes the skew of the
gate branches out of these paths.

Clean rebuild and release run
=============================

A fresh clone of commit 73e6dc4, which holds the same flow, constraints and
recorded figures, was built with ``make signoff SIGNOFF_J=8`` from the committed
files alone in 26 min 44 s. Its final DEF and GDS equal those above byte for
byte, and the sign-off run compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: 9 chains of 7064 flops passed in 1 s
   xcheck: passed in 1 s (synthesized and final netlists)

Its clock reports read the router's extraction, as every clean build does:
184.7 ps mean, 201.7 ps largest and 37.5 ps skew at SS, 116.0 ps, 126.0 ps and
21.4 ps at FF. ``make -j6 handoff`` in the same clone took 4 min 19 s and
passed every view check: the constraints of both modes at three corners within
1 ps, the timing model within 0.64 ps at SS and 0.45 ps at FF, and the abstract.

``signoff run signoff/otter_cre.toml -j 6 --release`` on the same layout, at
commit 396ad71, ran every check in 25 min 51 s and passed with the record
compared:

.. code-block:: text

   SIGNOFF PASS otter_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit that holds this record up to the paragraph above, 7fe4db7, is
tagged ``v1.0``. A fresh clone of it repeated the build: ``make signoff
SIGNOFF_J=8`` took 20 min 53 s, gave the same final DEF and GDS and SIGNOFF PASS
with 29 checks, the record included, and ``make -j6 handoff`` passed every view
check in 4 min 14 s. CI (``.ci/run`` in another fresh clone, with an empty
environment apart from the search path) gave 10 passed, 0 failed in 9 min 13 s.

Not run
=======

The ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` checks had
nothing to judge, and in the first run ``record`` wrote the figures instead of comparing them.
Sign-off reads the locked ``cells = 56000`` as the planned size and bounds the
synthesized cells at 1.5 times it (84,000). The locked comment calls 56,000 the
ceiling. The 28,002 synthesized cells meet both readings.
