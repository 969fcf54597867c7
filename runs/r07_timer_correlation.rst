=================================================
r07 Correlation of the flow's timer with sign-off
=================================================

Given sign-off's parasitics of r05, the ECO stage read a worst hold slack of
-12.5 ps at FF where sign-off had measured +11.1 ps, and it rebuilt a layout
that sign-off passes. Its timing was compared with sign-off's path by path, in
scratch sessions of the router and of OpenSTA on the r05 files (sign-off's
SPEF, scripts and reports of run r05). The flow of commit c1b74e4 was then
changed as described below and rebuilt with ``make final gds``, in 2 min 42 s.
The new layout was timed with ``signoff run signoff/otter_cre.toml --only
slack,clocks,electrical,parasitics,corners -j 4``, which passed every item. Its
layout checks (``--only
placement,macros,grid,routing,antenna,drc,lvs,equiv,structure,crossings,ir,power,goals``)
passed too, with antenna not applicable. Two goals need the bench's figures and
were met in a third run with ``--only bench,goals``.

1 Causes
--------

Sign-off extracts the final layout, which is the ECO's own database with fill
added. The ECO stage read those parasitics onto the routed database instead,
the database that its repair of r05 had changed with 599 hold buffers and 129
resized cells. The files named nets that the routed database lacks, the reader
only warned, and 599 drivers were left partly annotated. The hold miss came
from that mismatch. With parasitics of the routed database itself, extracted in
a scratch session by sign-off's steps, the same path read -2.1 ps.

The stages that time the routed design read the constraints before any
parasitics. The port delays take their reference pins from ``at_mean_arrival``,
which then saw clock arrivals without any wire delay, and the register it chose
sat off the extracted mean. On the routed database of r05 the input delays at
SS counted from an early arrival of 172.0 ps, where sign-off's choice gives
168.5 ps, so port hold read 3.6 ps better than in sign-off. This affected the
ECO, the repair on global routes in the route stage, and the final timing
report.

2 Fixes
-------

- With sign-off's parasitics the ECO goes on from its own last database, and
  stops if the routed database is newer. It also stops when a file names a net,
  pin or node that the database lacks, or leaves a driver with a load
  unannotated.
- The ECO and the final report read the parasitics, then the constraints, then
  the parasitics again, which is sign-off's order. The route stage reads the
  constraints again once global routes are estimated, before its repair.
- The two-corner Liberty loading of the clock tree, route, ECO and finish stages
  is set in ``flow/load.tcl`` by ``timing_corners``.

3 Stage by stage
----------------

The following items were found equal in both timers:

- Liberty: the same files at each corner. Sign-off's copies of the sequential
  libraries drop the clock gates' ``when`` conditions, which changed no slack in
  either mode.
- Derates: the macro's check derate gives 55.00 ps of setup and hold time in
  both timers, and cell and net derates match on every compared stage.
- Clock reconvergence pessimism and uncertainty: equal on every compared path.
- Parasitics per corner: one file read once or once a corner gives the same
  slack in the router's timer.
- Propagated clocks: in the two-corner session, register clock arrivals lie
  within 0.14 ps of sign-off's at SS and 0.05 ps at FF. The design has no
  generated clock, so no latency of the slow corner reaches the fast one.

The worst hold path of r05 at FF is the same in both timers. The router's timer
(ECO session on the ECO database, sign-off's SPEF) reports it as follows.

.. code-block:: text

   104.32 ^ g_lane[3].u_lane.u_add.a2_exponent[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   133.89 v g_lane[3].u_lane.u_add.a2_exponent[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   125.31 ^ g_lane[3].u_lane.u_add.a2_exponent[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -19.00  116.30   clock reconvergence pessimism
            11.11   slack (MET)

Sign-off's report (``timing/func/FF/hold.rpt`` of r05) gives the following.

.. code-block:: text

   0.1044 ^ g_lane[3].u_lane.u_add.a2_exponent[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1339 v g_lane[3].u_lane.u_add.a2_exponent[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1253 ^ g_lane[3].u_lane.u_add.a2_exponent[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0190    0.1163   clock reconvergence pessimism
               0.0111   slack (MET)

The path that the old ECO session read at -12.5 ps ends at
``u_send.out_data_q[7]/SI``. On the routed database it has no hold buffer, and
its data net carried the parasitics of the final layout, whose hold buffer
``hold8213`` splits that net.

.. code-block:: text

   107.81 v input external delay
   129.18 v input1695/Y (BUFx2_ASAP7_75t_R)
   129.18 v u_send.out_data_q[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   -12.52   slack (VIOLATED)

The table below follows the worst hold at SS and FF on the routed database of
r05 through the causes, in the func mode.

.. list-table:: Hold slack of the r05 routed database, func mode (ps)
   :header-rows: 1

   * - Session
     - SS
     - FF
   * - Old ECO session, final layout's SPEF
     - -2.0
     - -12.5
   * - Old ECO session, SPEF of the routed database
     - +8.1
     - -2.1
   * - New ECO session, SPEF of the routed database
     - +4.6
     - -2.8
   * - Sign-off's session order in OpenSTA, one corner each, same SPEF
     - +4.5
     - -2.5

The routed database of r05 therefore fails hold at FF, and an ECO repair of it
was right. The remaining 0.3 ps at FF comes from the reference pin. In one
session for both corners, ``at_mean_arrival`` picks the register nearest the
mean at both corners together, and in the router it counts the macros' clock
pins among the registers.

4 Remaining differences
-----------------------

The differences that remain were traced as follows:

- Inputs on one net: the router's timer switches two inputs of a gate that share
  a net together, and OpenSTA one at a time. In r05, ``_41805_`` (AO32x1, B1 and
  B2 on one net) took 52.82 ps against 47.90 ps, which is 4.9 of the 5.1 ps of
  setup at SS. In r07 the flow's worst setup path runs from ``g_macro[2]`` into
  ``u_send.g_beat[2].g_quarter[1].quarter_q[17]`` (30.0 ps, 34.2 ps in
  sign-off), through ``_38306_`` (AO32x1, A1 and A2 on one net, 45.20 ps against
  42.54 ps) and ``_38351_`` (A2 and A3). Sign-off's worst path reads 32.9 ps in
  the flow against 33.4 ps. Only setup is affected, and the flow is the more
  pessimistic.
- Output reference: for an output check, the router's timer takes the
  reference pin's early arrival on the setup side and its late arrival on the
  hold side, as for a capturing register, and OpenSTA the reverse. At FF the
  required time of ``scan_out[5]`` was 695.72 ps against 710.63 ps, and the
  hold of ``m_axis_tdata[16]`` read 24.7 ps against 39.7 ps (r05). Output paths
  at FF read about 15 ps worse in the flow, where sign-off leaves more than
  400 ps of setup and 39 ps of hold.
- Macro clock pins: the buffer that drives a macro's two clock pins (50 fF)
  took 24.28 ps at FF in the router and 25.43 ps in OpenSTA. Hold into the macro
  reads 1.2 ps better in the flow (``wdata_in[5]`` of ``g_macro[0]``: 19.1 ps
  against 17.8 ps in r07). The worst endpoint is elsewhere.
- Constraints: the ECO reads ``flow.sdc``, in which ``scan_en`` is free, so its
  FF setup slack is that of ``scan_en`` into a macro's ``wen_in`` (312.5 ps).
- Router extraction: the ECO's default extraction and the final report give
  16% more capacitance per net (median, r05 final layout) and 2% less resistance
  than sign-off's extraction. Setup at SS reads 12.8 ps worse and hold 0.6 to
  1.7 ps better, which the 10 ps hold margin of every repair covers.

5 Results
---------

The table below gives the worst slack of each mode and corner. The flow's
figures come from scratch sessions set up as the ECO session, with the SDC of
the mode in place of ``flow.sdc``, and with sign-off's parasitics unless the
column says otherwise.

.. list-table:: Worst slack, flow against sign-off (ps)
   :header-rows: 1

   * - Figure
     - Sign-off r05
     - Flow before
     - Flow after
     - Sign-off r07
     - Flow r07
     - Flow r07, router extraction
   * - Setup, func, SS
     - +35.6
     - +30.5
     - +30.5
     - +33.4
     - +30.0
     - +20.6
   * - Hold, func, SS
     - +33.5
     - -2.0
     - +33.5
     - +29.8
     - +29.8
     - +31.1
   * - Setup, func, FF
     - +418.2
     - +403.8
     - +403.1
     - +428.1
     - +413.1
     - +413.4
   * - Hold, func, FF
     - +11.1
     - -12.5
     - +11.1
     - +9.2
     - +9.2
     - +9.8
   * - Setup, shift, SS
     - +4,442.5
     - +4,440.4
     - +4,442.8
     - +4,446.0
     - +4,446.7
     - +4,440.7
   * - Hold, shift, SS
     - +33.5
     - -2.0
     - +33.5
     - +29.8
     - +29.8
     - +31.1
   * - Setup, shift, FF
     - +4,710.7
     - +4,710.5
     - +4,710.4
     - +4,712.6
     - +4,712.1
     - +4,710.1
   * - Hold, shift, FF
     - +11.1
     - -12.5
     - +11.1
     - +9.2
     - +9.2
     - +9.8

"Flow before" is the old ECO session on the routed database of r05, and "flow
after" the new one on its ECO database. ``make layout-eco
SIGNOFF_PARASITICS=build/signoff/otter_cre/parasitics`` on the r05 layout kept
its ECO database in 7 s:

.. code-block:: text

   eco: every loaded net annotated, 16 drivers without load
   eco: ss setup slack 30.5 ps, hold slack 33.5 ps
   eco: ff setup slack 312.5 ps, hold slack 11.1 ps
   eco: nothing fails, the eco database is kept

With the fixed route stage, the route stage's own repair left nothing for the
ECO. The default ECO read +9.8 ps of hold at FF from the router's extraction
and kept the routed database, and with the parasitics of the r07 sign-off run
it kept the ECO database again (+30.0 and +9.2 ps). The route stage inserted
529 hold buffers in all, where r05 had 1,140 over the route stage and the ECO.
The cell area is 7,853 um2 (r05: 7,896 um2).

6 Layout files
--------------

The sha256 sums below were taken before any change, after the loading of the
two corners was moved into ``flow/load.tcl`` (everything from the floorplan on
rebuilt), after the ECO and final report fixes, and after the route fix (r07).

.. list-table:: Layout sums (first 16 hex digits)
   :header-rows: 1

   * - File
     - r05 and refactor
     - ECO fix
     - r07
   * - ``build/layout/cts.def``
     - 6b69c4a4553f5aa9
     - 6b69c4a4553f5aa9
     - 6b69c4a4553f5aa9
   * - ``build/layout/route.def``
     - 3535c81149b88089
     - 3535c81149b88089
     - 3c24d02e754ee878
   * - ``build/layout/eco.def``
     - 4390a62939ac9eee
     - 31787a9fe9945940
     - 3c24d02e754ee878
   * - ``build/final/otter_cre.def``
     - 6085cd6f7c639ad8
     - d477a2d3c181b314
     - 789c855f48a48fd2
   * - ``build/final/otter_cre.gds``
     - b592d77acdb1509d
     - 403f435fec5c5528
     - b75bfe63821e9061

The refactor alone gave every DEF from the floorplan to the final layout, the
final netlist and the GDS byte for byte. A second build of r07 from the
floorplan on gave the r07 sums again. The ECO fix alone changed the ECO's
view of the routed database of r05 from -0.2 to -0.8 ps at FF, and its repair
to 591 hold buffers and 165 resized cells.

7 Checks
--------

The new checks of the ECO stage were each seen to fail once, on copies of the
r05 databases in a scratch folder:

- Sign-off's extraction of the routed database read onto the ECO database:
  "does not fit the eco database", with the pins that the database lacks.
- Sign-off's SPEF with the nets of ``clk`` and four ``m_axis_tdata`` ports
  removed: "parasitics miss 5 loaded drivers".
- No ECO database: "sign-off parasitics are read onto the last ECO database,
  and .../eco.odb is missing".
- A routed database newer than the ECO database: "the routed database is newer
  than the last ECO database".

8 Not run
---------

No whole sign-off of the r07 layout was run. Of its checks, lock, design,
coverage, mutants, gatesim, size, rtl, frozen, sdc, constrained, exceptions,
rebuilt, levels, faults and record were left out, and ``record`` would compare
with the r05 figures of ``runs/signoff.csv``. The hand-off views were built
once, as a test of the new Liberty loading, and the clock reports were not
rebuilt. Both read the constraints before the parasitics, so their port delays
take reference pins from arrivals without wires. The flow's figures per mode
and the router extraction of the shift mode come from scratch sessions.
