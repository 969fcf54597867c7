==================================
r13 Closing sign-off, 900 MHz grade
==================================

The closing layout of release 1.2 was built with ``make g900-final g900-gds`` at commit 5f63264. It is
the layout of r12 with spare cells and with the south pins taken from release 1.0's floorplan DEF. The
flow's ECO stage read the router's extraction, found nothing to repair (setup +30.4 ps at SS, hold
+8.9 ps at FF) and kept the routed database, with 0 DRC and 0 antenna violations. The final DEF and GDS
have the SHA-256 ``6fdbcd837122...`` and ``dfd92d1ecac9...``.

Sign-off
========

``signoff run signoff/otter_cre_900.toml -j 8 --record`` gave SIGNOFF PASS with every check run in the
func and shift modes at SS, TT and FF, and wrote the grade's figures to ``runs/signoff.csv``.
``--release`` on the same layout gave SIGNOFF PASS as well.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=67.23 period_ns=1.111 setup_slack_ns=0.0401 hold_slack_ns=0.00866 ...
   SIGNOFF PASS otter_cre_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are compared with release 1.1's sign-off (r11) below.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (r11)
     - Release 1.2
   * - Core clock
     - 1,250 ps
     - 1,111 ps
   * - Setup slack, func, SS / TT / FF
     - +33.2 / +321.9 / +428.1 ps
     - +40.1 / +288.5 / +356.6 ps
   * - Hold slack, func, SS / TT / FF
     - +29.8 / +16.5 / +9.2 ps
     - +27.7 / +16.9 / +8.7 ps
   * - Setup slack, shift, SS
     - +4,446 ps
     - +4,548 ps
   * - Clock latency and skew (sign-off's own), SS
     - 185.5 ps mean, 27.5 ps
     - 181.6 ps mean, 24.5 ps
   * - Power, workload run
     - 59.87 mW, 55.53 mW in the macros
     - 67.23 mW, 62.36 mW in the macros
   * - Leakage, TT
     - 1.114 mW
     - 1.121 mW
   * - Static drop, VDD / VSS
     - 0.69% / 0.75%
     - 0.77% (5.42 mV) / 0.84% (5.89 mV)
   * - Cells synthesized, placed (sign-off's count)
     - 28,071, 35,843
     - 28,224, 36,174 (306 spare cells among them)
   * - Utilization at the end
     - 64.8%
     - 65.1%
   * - SLVT share (layout target check)
     - 7.1%
     - 8.7% (3,110 of 35,628)
   * - Wire length
     - 214,971 um
     - 209,905 um
   * - Coverage, mutants
     - 99.5% / 99.3%, 29 of 30 and 20 of 20
     - the same

Worst paths
===========

The five worst setup paths of the func mode at SS are all the exponent compare of a lane's adder, from
the stage register ``a1_subtract`` to the normalization count ``a2_count``, at +40.1 to +46.8 ps. In
release 1.x the same compare bounded the block at +33.4 ps. The send path's macro read, the other path
family that r10 named, is no longer among the worst.

.. list-table:: Worst setup paths, func mode, SS (sign-off)
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
   * - +40.1
     - ``g_lane[5].u_lane.u_add.a1_subtract``
     - ``g_lane[5].u_lane.u_add.a2_count[4]``
   * - +41.6
     - ``g_lane[5].u_lane.u_add.a1_subtract``
     - ``g_lane[5].u_lane.u_add.a2_count[3]``
   * - +43.2
     - ``g_lane[5].u_lane.u_add.a1_subtract``
     - ``g_lane[5].u_lane.u_add.a2_count[0]``
   * - +46.4
     - ``g_lane[5].u_lane.u_add.a1_subtract``
     - ``g_lane[5].u_lane.u_add.a2_count[1]``
   * - +46.8
     - ``g_lane[3].u_lane.u_add.a1_subtract``
     - ``g_lane[3].u_lane.u_add.a2_count[0]``

The worst hold paths at FF are scan connections, from one flop's QN to the next flop's SI, as in release
1.x. They are listed below from sign-off, and the worst of each class after them from the flow's timer
(``make g900-paths PATH_STAGE=eco``, router extraction).

.. list-table:: Worst hold paths, func mode, FF (sign-off)
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point (pin)
   * - +8.7
     - ``u_regs.slot_select_q[2]``
     - ``u_slot_table.allocate_onehot_q[34]`` (SI)
   * - +8.7
     - ``u_slot_table.g_entry[33].entry_expected_q[1]``
     - ``u_slot_table.g_entry[34].entry_expected_q[2]`` (SI)
   * - +9.2
     - ``u_ring_node.u_ack_sync.meta_q``
     - ``u_ring_node.address_q[3]`` (SI)
   * - +9.6
     - ``g_lane[7].u_lane.u_add.sum[0]``
     - ``g_lane[7].u_lane.u_add.a2_exponent[0]`` (SI)
   * - +9.6
     - ``u_send.g_queue[25].entry_slot_q[4]``
     - ``u_send.g_queue[24].entry_slot_q[4]`` (SI)

.. list-table:: Worst hold slack by class, FF (flow's timer, ps)
   :header-rows: 1

   * - Family
     - Scan connection
     - Data
   * - Slot table
     - +8.9
     - +21.9
   * - Register ring
     - +9.9
     - +11.3 (``ring_in_data`` inputs)
   * - Send path
     - +10.0
     - +15.3
   * - Lane adder
     - +10.2
     - +12.8
   * - Input and row issue
     - +10.3
     - +17.3
   * - Lane operand and row
     - +11.3
     - +19.5
   * - SRAM write pins
     - none
     - +19.7
   * - Output ports
     - none
     - +19.7

Every class keeps at least the 10 ps uncertainty that sign-off adds, with the repair margin of 10 ps on
the router's extraction, which reads the worst path 0.2 ps better than sign-off.

Hand-off views
==============

``make -j4 g900-handoff`` built the grade's views into ``build/g900/final/`` from the router's
extraction, and every check passed. The abstract equals release 1.0's byte for byte, so size, pins,
supply pins and obstructions are the same. The hand-off constraints of each mode and corner gave every
port's slack within 1 ps of ``constraints/func_900.sdc`` and ``constraints/shift.sdc``, and the timing
models agreed with the flat netlist within 0.56 ps at SS and 0.51 ps at FF.

.. code-block:: text

   clock SS: insertion mean 181.8 min 171.1 max 195.9 ps, skew 24.8 ps
   clock FF: insertion mean 113.3 min 107.1 max 123.1 ps, skew 16.0 ps
   layout targets: aspect ratio 1.000, starting utilization 54.1%, SLVT share 8.7% (3110 of 35628)
   abstract check: otter_cre 114.48 x 114.48 um, 619 signal and 2 supply pins, obstructions over M1 to M9
   abstract: release 1.2 equals release 1.0

The own checks of ``make g900-signoff`` also passed on this layout: the equivalence checker proved the
synthesized, placed and final netlists equal to the grade's RTL, the scan shift passed through the nine
chains, and the four-state simulation passed on the synthesized and final netlists.

Clean rebuild and CI
====================

A fresh clone of commit 5f63264 was built with ``make signoff SIGNOFF_J=8`` from the committed files
alone in 45 min 3 s, on a machine that ran other jobs beside it. It signed off the three releases, each
with its record compared, and ran every own check of each. The final DEF and GDS of releases 1.0 and 1.1
equal those of r10 and r11 byte for byte, and release 1.2's equal those above.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS otter_cre_e5m2_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS otter_cre_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Final layouts of the clean rebuild (first 12 hex digits of the SHA-256)
   :header-rows: 1

   * - Release
     - DEF
     - GDS
   * - 1.0
     - ``789c855f48a4``
     - ``b75bfe63821e``
   * - 1.1
     - ``f8e747795c2d``
     - ``d45654e398e2``
   * - 1.2
     - ``6fdbcd837122``
     - ``dfd92d1ecac9``

A fresh clone of commit f127ca9, which takes the grade's period for its design description from its
constraints instead of a make variable of the same value and otherwise changes documents, built the final
layouts of the three releases with ``make final gds eco-gds g900-gds`` in 3 min 15 s. All six files equal
those in the table above.

CI (``.ci/run`` on a fresh clone of commit 0ddb7be, empty environment) gave 16 passed and 0 failed in
9 min 41 s, with the grade's bench at 1.111 ns, synthesis and placement, equivalence of its synthesized
and placed netlists, early sign-off and floorplan check among its steps. On commit fdd09ba it gave 16
passed and 0 failed again, in 8 min 59 s.

A second ``make signoff`` in the same clone, right after the first and after ``make -j6 handoff``
(6 min 50 s, every check of the three releases passed, both abstracts equal to release 1.0's), rebuilt
nothing. It ran only the three sign-off runs and the own checks, which read the existing layouts, and
took 33 min 8 s. No stage line, synthesis, equivalence proof, GDS merge or view was run again:

.. code-block:: text

   signoff run signoff/otter_cre.toml -j 8
   make[1]: Nothing to be done for 'xcheck-synth'.
   signoff run signoff/otter_cre_e5m2_sat.toml -j 8
   make[2]: Nothing to be done for 'gds'.
   signoff run signoff/otter_cre_900.toml -j 8
   SIGNOFF PASS otter_cre_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before the fix of the timing-ECO stage's rule, every make call ran release 1.0's ECO stage again, because
the database that it keeps is a copy that carries the routed database's date.

DRC windows
===========

Each sign-off run's DRC judges 36 of the die's 144 windows, drawn by a seed. Besides the record and release
runs (the default draw), ``signoff run signoff/otter_cre_900.toml --only drc --seed N`` ran with seeds 2 to
11 on the same layout, each without a violation. ``scripts/drc_windows.py --die-um 114.48 --grid 12``
counted the windows of the twelve runs.

.. code-block:: text

   union: 114 of 144 windows
   not checked: 0,0 1,0 2,0 3,0 5,0 6,0 7,0 10,0 11,0 0,1 10,1 11,2 6,3 6,4 6,5 1,6 2,6 6,6 10,6 2,7
                5,7 6,7 9,7 11,7 1,8 2,8 6,8 10,8 0,11 11,11

The 30 unchecked windows lie mostly along the south edge (row 0) and over the middle macro column
(column 6), as in releases 1.0 and 1.1. The draw rarely reaches them, and they are not checked.

Not run
=======

The extra DRC draws were not run on r12's layouts, which were replaced by this one. No layout with a moved
macro block was routed. The sign-off DRC was not run on the 30 windows above.
