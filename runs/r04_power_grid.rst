==========================
r04 Denser power grid, IR
==========================

After r03 the grid was made denser where the macro current flows (commit
8b9c0ef): M6 straps every 4.32 um instead of 8.64 um, M7 and M9 straps every
10.8 um instead of 21.6 um, and M8 straps every 5.4 um (1.2 um wide) instead of
21.6 um (1.6 um wide). M7 now runs at most 2.7 um between M8 crossings and M6 at
most 5.4 um to an M7 strap. M8 and M9 carry no signals, so only the extra M6 and
M7 straps take signal tracks.

``signoff run signoff/otter_cre.toml --only power,ir`` on the new layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 386 s
   PASS  ir           2 of 2 items passed, 523 s
   Worstcase IR drop: 4.82e-03 V   Percentage drop  : 0.69 %    (VDD)
   Worstcase IR drop: 5.24e-03 V   Percentage drop  : 0.75 %    (VSS)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Static drop, VDD
     - 4.00%
     - 0.69%
   * - Static drop, VSS
     - 3.97%
     - 0.75%
   * - M9 supply pins per net
     - 5
     - 10
   * - Final utilization
     - 64.8%
     - 65.1%
   * - Route
     - clean
     - clean

The same layout showed a fault of the ECO stage. It read sign-off's parasitics
whenever they existed, and they were those of the r03 layout, so it repaired a
hold miss of -4.0 ps that belonged to another layout. The ECO stage now extracts
the routed database itself unless the make call names sign-off parasitics of the
same layout. On the rebuilt layout the ECO found -0.2 ps of hold from its own
extraction, repaired it and rerouted 1,452 nets with no violation.
