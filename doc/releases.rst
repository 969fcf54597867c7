==================
Otter-CRE releases
==================

Otter-CRE is hardened as the flat block ``otter_cre`` on ASAP7, in a die of 114.48 x 114.48 um
(13,106 um²) whose outline was frozen with the RTL at d7db934. Releases 1.0 to 1.4 keep that outline
and release 1.0's pins and supply pins, and each later abstract equals release 1.0's byte for byte.
Release 1.5 is the 32-slot derivative ``otter_cre_s32``, a block of its own in a die of 103.68 x 103.68 um
(10,750 um²) frozen with its RTL at e2863df, and release 1.6 is a metal-only change of its layout.
Releases 1.7 and 1.8 are releases 1.4 and 1.6 with the input unit repaired, each laid out again in its
part's outline. A release is signed off only when the sign-off command gives SIGNOFF PASS on its
configuration. The
targets against each release's results are given in Otter-CRE README, Targets and results, and the
items left open in Otter-CRE README, What is closed and what is open.


1 Releases
==========

Each release is listed below with its function, its layout and its sign-off configurations in
``signoff/``. Releases 1.3, 1.4 and 1.7 serve both the 900 MHz and the 800 MHz part from one layout.

=======  ==================================  ======================  ===================================  ========
Release  Function                            Layout                  Sign-off configuration               Runs
=======  ==================================  ======================  ===================================  ========
1.0      RTL frozen at d7db934, 800 MHz      Flow of commit 1d0d7ba  ``otter_cre.toml``                   r10
1.1      E5M2 results saturate               Functional ECO of 1.0   ``otter_cre_e5m2_sat.toml``          r11
1.2      1.1's function at 900 MHz           New, with spare cells   ``otter_cre_900.toml``               r12, r13
1.3      Event counters saturate, metal      Metal-only ECO of 1.2   ``otter_cre_counters_900.toml``      r14, r15
         revision in CONFIG[15:12]                                   and ``otter_cre_counters_800.toml``
1.4      1.3's function, gated macro clocks  New                     ``otter_cre_power_900.toml``         r16, r17
         and fewer hold buffers                                      and ``otter_cre_power_800.toml``
1.5      1.4's function at ``SLOTS`` = 32,   New, own outline,       ``otter_cre_s32.toml``               r18 to r21
         ``otter_cre_s32``, 800 MHz          spare flops
1.6      1.5's function with STATUS.peak,    Metal-only ECO of 1.5   ``otter_cre_s32_peak.toml``          r22, r23
         metal revision 2                    on its spare flops
1.7      1.4's function, input unit          New, 1.4's settings     ``otter_cre_repair_900.toml``        r25
         repaired                                                    and ``otter_cre_repair_800.toml``
1.8      1.6's function, input unit          New, 1.5's settings     ``otter_cre_s32_repair.toml``        r26
         repaired
=======  ==================================  ======================  ===================================  ========

The commits at which each layout was built and signed off are listed below, with the first 12 hex digits
of the SHA-256 of its final DEF and GDS. ``make signoff`` rebuilds every one of them byte for byte
(section 4).

=======  ============  ==========  ===================  ==============  ==============
Release  Layout built  Signed off  Released as          Final DEF       GDS
=======  ============  ==========  ===================  ==============  ==============
1.0      1d0d7ba       1d0d7ba     7fe4db7, ``v1.0``    789c855f48a4    b75bfe63821e
1.1      04a2593       9024947     5ae5de4, ``v1.1``    f8e747795c2d    d45654e398e2
1.2      5f63264       5f63264     Not tagged           6fdbcd837122    dfd92d1ecac9
1.3      7a49eb6       e38ed4f     Not tagged           2e913f35f94b    43fc33d06393
1.4      dfe861f       f2513c4     Not tagged           f5d264805cdb    80d6bf99d291
1.5      e2863df       22dea85     Not tagged           743caa2dce7f    2ef0d20348bb
1.6      f1023d4       f1023d4     Not tagged           806525129039    0693f7463140
1.7      c4c2bf2       7607fb4     Not tagged           d9be9c51aed0    7492b31b3d61
1.8      1fcc26a       0e6b3ae     Not tagged           dc78e1513434    0e1cd6eb6810
=======  ============  ==========  ===================  ==============  ==============

2 Build and sign-off of each release
====================================

2.1 Release 1.0
---------------

Release 1.0 is the design signed off in run r10: the RTL frozen at d7db934, the outline frozen with it,
and the layout that the flow of commit 1d0d7ba builds from them. ``signoff run signoff/otter_cre.toml``
gave SIGNOFF PASS on it with the die-area goal, and ``--release`` passed on the same layout. Release 1.0
is commit 7fe4db7, tagged ``v1.0`` where it was released, and ``make signoff`` still rebuilds it byte for
byte and signs it off with the record compared.

The flow's timer agrees with sign-off on the same parasitics. Hold is equal at every corner and mode,
setup on register paths is within 5 ps, and the larger difference at the output ports is explained path
by path (run r07). The equivalence checker proves the final netlist equal to the RTL
(``make lec-final``). Of the 59.86 mW at the workload, 55.53 mW is taken by the macros. The five worst
setup and hold paths are given in the record of run r10.

2.2 Release 1.1
---------------

Release 1.1 changes the function only. An E5M2 result that overflows, or that comes from an FP32
infinity, saturates to +-57,344 (8'h7B or 8'hFB), as an E4M3 result already saturates to +-448. Release
1.0's RTL, testbench and scripts stay as they are. ``eco/e5m2_saturate.patch`` holds the RTL, model,
vector and testbench change, which make applies to a copy in ``build/eco/src``. ``eco/e5m2_saturate.tcl``
then adds 129 cells to release 1.0's final database, with every other cell in place, and routes again the
nets whose pins changed. ``doc/eco_patch.png`` shows where the patch cells went.

The layout was built at commit 04a2593 and signed off at commit 9024947 by
``signoff run signoff/otter_cre_e5m2_sat.toml``, which adds the frozen-layout check and the ECO's goals,
and ``--release`` passed on it. Release 1.1 is commit 5ae5de4, tagged ``v1.1``. It closes the same set as
release 1.0 on the ECO's layout, and its final netlist is proved equal to the patched RTL
(``make eco-lec``). The record of run r11 gives the plan, the paths before and after, and what was left
unchecked. The ECO's goals are listed below with their results.

============================  =====================================================  ================
Goal                          Limit                                                  Result
============================  =====================================================  ================
Frozen layout                 Ports, pins, pin order, outline, clock tree and        Unchanged
                              placement unchanged
Cells added, removed, moved   At most 270, 630, 0                                    129, 0, 0
Cells resized, nets rerouted  At most 160, 400                                       62, 383
============================  =====================================================  ================

2.3 Release 1.2
---------------

Release 1.2 is the 900 MHz speed grade of release 1.1's function, for the NIC's faster part, in release
1.0's outline and pins so that the top can take either grade in one place. make copies the sources into
``build/g900/src``, applies release 1.1's patch, writes a design description with ``clk`` at 1.111 ns,
and builds the grade in ``build/g900`` with release 1.0's rules, the constraints of
``constraints/func_900.sdc`` and the settings of ``grade/g900.tcl``. Synthesis at 1,111 ps and the 1.x
floorplan met the clock at the first placement, so no macro moved and no RTL or combinational rework was
made. The south pins are placed as in release 1.0's floorplan.

The grade carries 288 spare gates in 18 clusters for later metal-only ECOs, 306 cells with their tie
cells, placed and fixed before the clock tree (Otter-CRE specification, section 9.5). They add 0.2% to
the starting utilization, and ``doc/g900_spares.png`` shows them. The floorplan check reads each grade's
macro arrangement from its own settings. The leakage is 1.121 mW against release 1.1's 1.114 mW.

The layout was built and signed off at commit 5f63264, and ``signoff run signoff/otter_cre_900.toml``
gave SIGNOFF PASS with ``--record`` and ``--release`` (runs r12 and r13). Release 1.2 thus closes the
same set as release 1.0 at 900 MHz on a layout of its own, and ``make signoff`` proves its synthesized,
placed and final netlists equal to the grade's RTL. The first placed timing by path family is given in
the record of run r12, and the closing paths in that of run r13.

2.4 Release 1.3
---------------

Release 1.3 makes each event counter stop at 16'hFFFF until it is cleared, and CONFIG[15:12] reads the
metal revision, 4'h1 (0 in releases 1.0 to 1.2). make copies the sources into ``build/counters/src`` (and
``src_800``), applies release 1.1's patch and ``eco/counters_saturate.patch``, which holds the RTL, model
and testbench change, synthesizes the copy at 1,111 ps, and compares it with release 1.2's synthesized
netlist. The comparison names ``response_data_q[12]`` and the four counters' clock gates.

``eco/counters_saturate.tcl`` then connects 18 spare gates on release 1.2's final database. It finds the
nets by query and by their evaluated values, takes for each counter the first gate form whose nets lie on
M1 to M4, takes the spares of each group from the nearest cluster that holds them, and routes only the
new branches. Every cell, fill included, stays in place, and only M1 to M4 and V1 to V3 change, on 40
nets. ``doc/counters_patch.png`` shows the spares in use.

The one layout is signed off as the 900 MHz part with release 1.2's limits and constraints and as the
800 MHz part with release 1.0's. It closes the same set as release 1.0 on release 1.2's layout as a
metal-only change, for both parts, and keeps release 1.2's clock tree. The layout was built at commit
7a49eb6 and signed off at commit e38ed4f, and ``--record`` and ``--release`` passed for both parts (run
r15). The twelve bench runs keep the CONFIG read (4'h1 in [15:12]) and the clearing checks, and the final
netlist is proved equal to the patched RTL. The record of run r14 gives the new paths before and after
the ECO. The ECO's goals are listed below with their results.

============================  =====================================================  ================
Goal                          Limit                                                  Result
============================  =====================================================  ================
Frozen layout                 Ports, pins, pin order, outline, clock tree,           Unchanged
                              placement, base layers (every cell, fill included)
                              and the layers V4 to M9 unchanged
Cells added, removed, moved   0, 0, 0                                                0, 0, 0
Cells resized, nets rerouted  0, at most 50 (40 planned)                             0, 40
============================  =====================================================  ================

2.5 Release 1.4
---------------

Release 1.4 keeps release 1.3's function and lowers its power. Each macro clock pin gets a clock gate of
its own, enabled by the macro's read or write enable, so the macros' clock pins, which the macro's
Liberty charges on every edge, switch only in the cycles of an access. make copies the sources into
``build/power/src`` (and ``src_800``), applies release 1.1's and release 1.3's patches and
``eco/macro_clock_gates.patch``, which changes the memory wrapper alone. It lays the copy out again at
1,111 ps in release 1.0's outline and pins, with release 1.2's floorplan, grid and spare plan and the
settings of ``grade/power.tcl``.

Those settings alone switch on what is new in the flow. The gates are sized to ICGx4 and placed beside
the macros' clock pins by query. Their clock pins get the gate's delay as an earlier ideal latency before
the tree, and they are hung on the tree one gate delay ahead of the registers' mean arrival. The scan
chains are ordered again by clock leaf after the tree, and the hold repair may use the kit's delay cells
under a 280 ps slew limit. ``doc/power_gates.png`` shows the sixteen gates.

The gates halve the power at the workload (67.23 to 33.58 mW at 900 MHz, estimates), and the macros take
29.19 mW of it (26.38 mW in the 800 MHz part). The delay cells and the chains ordered by clock leaf take
the hold buffers from 5,071 to 1,830, with both repair margins at 10 ps. The macro clock pins arrive
2.6 ps after the lane registers at SS and 2.2 ps before them at FF.

The layout was built by the flow of commit dfe861f and signed off as both parts, each with its power
goal, with ``--record`` (commit f2513c4) and ``--release`` (run r17). It closes the same set as release
1.0 on a new layout for both parts. Its own checks add a bound check of the macro clocks in every bench
run on the RTL and the final netlist, every clock gate enable known after reset in the four-state runs,
and the count of hold buffers by class and cause (runs r16 and r17). The records of runs r16 and r17 give
the trials, the enable slack, and the hold buffers by class and cause before and after. The targets of
the release are given in Otter-CRE specification, section 9.7.6.

2.6 Release 1.5
---------------

Release 1.5 is a derivative for a lower-cost part that keeps at most 32 chunks open in each slice. Its top
``otter_cre_s32`` is release 1.4's function at ``SLOTS`` = 32, with its partials in eight
``fakeregfile_64x64`` macros, and it is built and signed off at 800 MHz alone, with release 1.0's
constraints. make copies the sources into ``build/s32/src``, applies the three released patches and
``s32/otter_cre_s32.patch`` (the top's rename, ``SLOTS``, the memory wrapper, the macro's model, and the
model, generator, vectors and testbench at 32 slots), and lays the copy out with the settings of
``s32/s32.tcl``, which are read after release 1.4's and alone switch on what is new in the flow.

The outline was fixed from the trial netlist (22,935 cells, 3,480.6 um²) at 54% and frozen with the RTL
at commit e2863df: a die of 103.68 um square with lane channels of 17.28 um, chosen over a wider core by
trial placement, and a stack gap of 0.176 um that puts the upper macros' pins on the M4 tracks (runs r18
to r20). The grid's M5 straps over the macros are twice as dense. Each of the 16 spare clusters holds two
``clk`` scan flops, and the two clusters nearest the ring node two ``ring_clk`` flops, spliced into the
chains of their domain; ``doc/s32_layout.png`` marks them.

The layout was signed off with ``--record`` at commit 353762c, the record committed at bd9283c, and again
after a stronger distance case at 22dea85, and with ``--release`` at 92ed272 (run r21):
+32.3 ps setup at SS, +5.4 ps hold at FF, 30.13 mW at the workload against the goal of 30.5 mW
(estimates), 0.58% drop, 1,625 hold buffers against 1,830, and the die area goal of 10,750 um². Its own
checks are release 1.4's on the derivative: proofs of every netlist, scan shift through the nine chains
with the spare flops, four-state runs, the macro clock check on the RTL and the final netlist, the hold
count and the hand-off views with the derivative's own port-register arrival (``make s32-port-clock``).
The targets are given in Otter-CRE specification, section 12.11.

2.7 Release 1.6
---------------

Release 1.6 adds STATUS.peak, the largest number of slots in use since the core reset or the last write
to STATUS, to the derivative, and CONFIG reads the metal revision 2 (0x2020). It is a metal-only change
of release 1.5's final layout, planned at gate level in Otter-CRE specification, section 13, before the
patch was written. make copies the sources into ``build/peak/src`` and applies the four patches of release
1.5 and ``s32/otter_cre_s32_peak.patch`` (the peak register and read term written as the gates build them,
the revision, the model's peak, the peak's directed cases in the ring run and its bound checks in
``tb/peak_check.sv``, and residue chunks of the distance case that reach every adder stuck-at fault). The
layout is made by ``s32/peak_eco.tcl`` from release 1.5's final database (``make peak-layout``): six
``clk`` spare flops and 85 spare gates are connected and the changed nets routed on M2 to M5, with every
cell, the clock tree and the scan chains as they were. The stage writes the map of spare flops to peak bits,
which ``s32/peak_flops.map`` keeps and the equivalence proof reads (run r22).

The layout was signed off with ``--record`` at commit f1023d4, the record committed at 078343e, and with
``--release`` at 078343e (run r23): 0 cells added, removed, moved or resized, 125 nets rerouted against
132, every layer above M5 unchanged, +32.3 ps setup at SS and +5.4 ps hold at FF (release 1.5's paths), the
new paths' worst slacks given in run r23, and 29.94 mW at the workload. Its own checks are release 1.5's on
the final netlist, the proof against the patched RTL through the map, the bound checks with every RTL run
and the bench on the final netlist (``make peak-clock-check`` and ``-netlist``), the mutant 28 proof on the
copy (``make peak-mutant28``) and the adder fault count of the distance case (``make peak-adder-faults``).

2.8 Release 1.7
---------------

Release 1.7 is release 1.4's function with the input unit repaired, for both parts. Releases 1.0 to 1.6
let a chunk allocate with no free slot when a write of COLLECTIVE meets a held first beat or when
CONTROL.enable returns to 1 on a full table, and never answer an ABORT written with enable at 0 while a
BF16 second beat or a probed first beat is held (Otter-CRE interface specification, section 11). make
copies the sources into ``build/repair/src`` (and ``src_800``), applies release 1.4's three patches,
``eco/input_repair.patch`` (the repair in ``cre_in`` and ``cre_slot_table``) and ``eco/input_bench.patch``
(four directed cases in the full_table and ring runs), and lays the copy out again with release 1.4's flow
and settings at 1,111 ps in release 1.0's outline and pins (``make repair-final``).

The layout was built from the sources of commit c4c2bf2 and signed off as both parts with ``--record``
(committed at 7607fb4) and ``--release`` at 7607fb4 (run r25): +21.7 ps setup at SS for the 900 MHz part
and +160.7 ps for the 800 MHz part, +9.4 ps hold at FF, 33.74 and 30.61 mW at the workload against the
goals of 52.0 and 46.5 mW, and 1,748 hold buffers against 2,400. Its own checks are release 1.4's, with
mutant 28's proof on the copy (``make repair-mutant28``) and the four cases run on release 1.4's sources,
where each must fail, and on the repaired ones (``make repair-faults``). The targets are given in
Otter-CRE specification, section 14.4.

2.9 Release 1.8
---------------

Release 1.8 is release 1.6's function, ``otter_cre_s32`` with STATUS.peak, with the same repair. make
copies the sources into ``build/repair32/src``, applies release 1.6's five patches,
``eco/input_repair.patch`` and ``s32/otter_cre_s32_input.patch`` (the four cases in the derivative's bench),
and lays the copy out again with release 1.5's flow and settings at 1,250 ps in its outline, with the
south pins taken from release 1.5's floorplan (``make repair32-final``). The peak logic is synthesized with
the rest, so every spare cell and flop of release 1.5's plan is unused again.

The layout was built from the sources of commit 1fcc26a and signed off with ``--record`` (committed at
0e6b3ae) and ``--release`` at 0e6b3ae (run r26): +72.4 ps setup at SS, +9.3 ps hold at FF, 30.07 mW at the
workload against the goal of 30.5 mW, and 1,639 hold buffers against 1,830. The abstract equals release
1.5's, and the port registers' clock arrival is within 7.4 ps of release 1.5's. Its own checks are release
1.6's that do not depend on the ECO (the bound checks, the bank read check, mutant 28, the busy term and
the adder faults on the copy), release 1.5's layout checks, and the four cases on release 1.6's sources
(``make repair32-faults``).


3 Hand-off views
================

3.1 Views
---------

``make handoff`` builds the views below for each release, release 1.0's into ``build/final/``, release
1.1's into ``build/eco/final/``, release 1.2's into ``build/g900/final/``, release 1.3's into
``build/counters/final/``, release 1.4's into ``build/power/final/``, release 1.5's into
``build/s32/final/``, release 1.6's into ``build/peak/final/``, release 1.7's into ``build/repair/final/``
and release 1.8's into ``build/repair32/final/``, and fails when any of their checks fails. The views read the router's extraction in a clean build, and sign-off's with
``VIEW_PARASITICS=build/signoff/otter_cre/parasitics`` after a sign-off run. How the top uses them, and
what changes for it in each release, is described in Otter-CRE integration notes.

=========================  ===================================  ===================================================
View                       File                                 Check
=========================  ===================================  ===================================================
Layout                     ``otter_cre.gds``                    Sign-off's DRC and LVS
Abstract                   ``otter_cre.lef``                    Size, pins and obstructions against the final DEF
Netlist                    ``otter_cre.v``                      Sign-off's equivalence and gate-level simulation,
                                                                and a proof against the RTL
Timing model, SS, TT, FF   ``otter_cre_<corner>.lib``           Port timing within 2 ps or 2% of the flat netlist
                                                                at SS and FF
Parasitics, SS, TT, FF     ``otter_cre_<corner>.spef``          Every loaded net annotated
Constraints, func and      ``otter_cre_<mode>_<corner>.sdc``    Plain SDC, port slacks within 1 ps of
shift at each corner                                            ``constraints/``
Constraints of the         ``otter_cre_func_800_<corner>.sdc``  Plain SDC, port slacks within 1 ps of
800 MHz part, func at                                           ``constraints/func.sdc``
each corner (1.3, 1.4,
1.7)
Clock latency, SS, FF      ``otter_cre_clock_<corner>.rpt``     Insertion delay and skew limits
=========================  ===================================  ===================================================

3.2 Agreement between releases
------------------------------

The abstracts of releases 1.1 to 1.4 must equal release 1.0's byte for byte. Release 1.1's clock reports
must agree with release 1.0's within 0.7 ps of insertion and 2.2 ps of skew, while release 1.2's clock
latency moves with its own tree and is held to the limits alone. Release 1.3's clock reports must agree
with release 1.2's within 0.1 ps of insertion and 0.3 ps of skew, and its timing models with release
1.2's within 1 ps on every table of every arc. Release 1.3 serves both parts from one layout. Its
functional constraints for the 800 MHz part have file names of their own, and its other views, shift
constraints included, serve both. Release 1.4 does the same with a new tree, so its clock reports and
timing models are held to the limits and to its own layout alone, and the integration notes give its new
latency. Its stream port registers' clock arrival against release 1.3's is judged by
``make power-port-clock``, which is not part of ``make handoff``.

The results of the view checks are listed below.

=======  =====================================================================================  ======
Release  Result                                                                                 Run
=======  =====================================================================================  ======
1.0      Constraints within 1 ps, timing model within 0.65 ps                                   r10
1.1      The same checks passed, abstract equal to 1.0's, clock reports within 0.1 ps of 1.0's  r11
1.2      The same checks passed, timing model within 0.56 ps, abstract equal to 1.0's           r13
1.3      The same checks passed with the 800 MHz constraints, abstract equal to 1.0's, clock    r15
         reports equal to 1.2's, timing models within 0.35 ps of 1.2's
1.4      The same checks passed with the 800 MHz constraints, abstract equal to 1.0's           r17
=======  =====================================================================================  ======

3.3 Clock reports
-----------------

The clock reports of releases 1.0 and 1.1 in Otter-CRE README, Targets and results, read sign-off's
extraction of each release's run. A clean build reads the router's extraction instead, which gives both
releases 184.7 ps mean, 201.7 / 201.6 ps largest and 37.5 ps skew at SS. Release 1.2's figures come from
the router's extraction of its clean build, and sign-off's own gave a mean of 181.6 ps and 24.5 ps of
skew at SS. Release 1.3 keeps release 1.2's clock tree, and its clock reports equal release 1.2's with
the same extraction. Release 1.4's figures come from the router's extraction of its build, and sign-off's
own gave a mean of 173.3 ps and 24.6 ps of skew at SS.


4 Reproduction
==============

Each release was rebuilt with ``make signoff`` in a fresh clone, from the committed files alone. Every
rebuild signed off each release that it holds, with every own check and the record compared, and built
final DEF and GDS files equal byte for byte to those of section 1. The rebuilds are listed below.

=======  ========  ============  ==========================================================  ======
Commit   Releases  Time          Then                                                        Run
=======  ========  ============  ==========================================================  ======
73e6dc4  1.0       26 min 44 s   ``make handoff`` passed                                     r10
7fe4db7  1.0       20 min 53 s   ``make handoff`` passed                                     r10
26c03b3  1.0, 1.1  39 min 22 s   ``make handoff`` passed                                     r11
5f63264  1.0-1.2   45 min 3 s    ``make handoff`` passed, and a second ``make signoff``      r13
                                 rebuilt nothing
e38ed4f  1.0-1.3   71 min        ``make handoff`` passed, and a second ``make signoff``      r15
                                 rebuilt nothing and signed off all four again
7fec193  1.0-1.4   90 min        ``make handoff`` passed for all five, and a second          r17
                                 ``make signoff`` rebuilt nothing and signed off all five
                                 again
bd9283c  1.0-1.5   175 min       ``make handoff`` passed for all six (18 min). The second    r21
                                 ``make signoff`` was stopped for time; the build targets
                                 of every release made again wrote no file again
6c9e7bc  1.0-1.6   175 min       The second ``make signoff`` signed off releases 1.0 to      r24
                                 1.3 again and wrote no file outside the sign-off folders
                                 before it was stopped for time in release 1.4
969907a  1.0-1.6   106 min       A second ``make signoff`` (87 min) signed off all seven     r24
                                 again and wrote, added or removed no file outside the
                                 sign-off folders
4c439aa  1.7, 1.8  54 min        ``make repair-signoff repair32-signoff`` only               r25, r26
fe29484  1.0-1.8   111 min       The second ``make signoff`` was not run                     r25, r26
=======  ========  ============  ==========================================================  ======

A fresh clone of commit c6d1c6b, the derivative's final sources, ran ``make s32-signoff`` (25 min 30 s),
``make s32-handoff`` (12 min 28 s) and ``make s32-signoff`` again (18 min 43 s). Each passed, the final
DEF and GDS of release 1.5 equal those of section 1, and the second sign-off ran no synthesis, no
layout stage, no copy of the sources and no view, only the sign-off command and the checks on existing
files (run r21).

The clean clone of bd9283c ran on a machine shared with the derivative's DRC runs and a second clone,
which made it slower than the earlier rebuilds. Its build inputs of releases 1.0 to 1.4 are those of the
final commit, which changed only the derivative's patch after it. After its ``make signoff`` and
``make handoff``, the second ``make signoff`` was stopped before its first step for lack of time. In its
place ``make synth place final gds lec eco-gds eco-lec g900-final g900-lec counters-gds counters-lec
power-gds power-lec power-checks s32-gds s32-lec s32-checks`` ran in 14 s: none of the 891 netlists,
databases, DEF, GDS, Liberty, LEF, SPEF and check stamps was written again, and only the derivative's
four-state run on its RTL, which ``make signoff`` does not hold, ran for the first time. This is weaker
evidence than a second full run, because the sign-off runs' own rules were not exercised again.

The clean clone of 6c9e7bc, the final sources of all seven releases, ran ``make signoff SIGNOFF_J=12``
(sign-off's own parallel jobs; the layout stages keep their pinned thread counts) beside a CI run and two
mutant draws. All nine sign-off runs passed, with the project's own checks, and the fourteen final DEF and
GDS files equal those of section 1. Its second ``make signoff`` signed off releases 1.0 to 1.3 again in 70
min and was stopped for time in release 1.4's first run.

The clean clone of 969907a, whose changes after 6c9e7bc touch documents only, ran both passes to their end
at ``SIGNOFF_J=12``. The first ``make signoff`` took 106 min, with nine SIGNOFF PASS, every own check
passed and the fourteen final DEF and GDS files equal those of section 1. The second took 87 min and gave
the nine SIGNOFF PASS again. The 17,808 files under ``build/`` were the same before and after it: none was
added or removed, and the 16,004 with a new date all lie in ``build/signoff/``, which each sign-off run
empties and fills. No netlist, layout, view or check stamp was made again.

Releases 1.7 and 1.8 came later. A fresh clone of 4c439aa ran ``make repair-signoff repair32-signoff
SIGNOFF_J=6`` in 54 min beside other runs: the three sign-off runs gave SIGNOFF PASS with the record
compared, the own checks passed, and the four final DEF and GDS files equal those of section 1 (runs r25
and r26). A fresh clone of fe29484, the final sources of all nine releases, then ran ``make signoff
SIGNOFF_J=12`` in 111 min beside a CI run: all twelve sign-off runs gave SIGNOFF PASS, every own check
passed, and the eighteen final DEF and GDS files equal those of section 1. Its second ``make signoff`` was
not run.

Commit 26c03b3 has the same build inputs as release 1.1. A fresh clone of commit f127ca9, whose later
changes take the grade's period from its constraints and touch documents only, built the same six final
DEF and GDS files of releases 1.0 to 1.2 (run r13).


5 DRC windows
=============

Each sign-off run's DRC judges 36 of the die's 144 windows, a grid of 12 by 12 windows 9.54 um square
(121 windows of 9.43 um for releases 1.5 and 1.6), drawn by its seed. ``signoff run CONFIG --only drc --seed N`` was run with further seeds on each
signed-off layout, and ``scripts/drc_windows.py`` maps the windows kept by each run to the grid. The runs
are listed below, and every one of them passed without violation. The windows that they checked, and
those left unchecked, are given in Otter-CRE README, What is closed and what is open.

=======  =====================================  ======  ======
Release  Draws                                  Runs    Run
=======  =====================================  ======  ======
1.0      Default and seeds 2 to 12              12      r11
1.1      Default and seeds 2 to 24              24      r11
1.2      Default and seeds 2 to 23              23      r13, r15
1.3      Default and seeds 2 to 10              10      r15
1.4      Default and seeds 2 to 53              53      r17
1.5      Default and seeds 2 to 18              18      r21
1.6      Default and seeds 2 to 17              17      r23, r24
1.7      Default and seeds 2 to 5               5       r25
1.8      Default and seeds 2 to 5               5       r26
=======  =====================================  ======  ======

A seed draws the same windows on releases 1.0 and 1.1, on releases 1.2 and 1.3, and on releases 1.5
and 1.6. The windows that hold
a change of an ECO are found by ``scripts/drc_windows.py --changed`` from both final DEFs.


6 Make targets and folders
==========================

Besides ``make signoff`` and ``make handoff``, which cover every release, each release has the make
targets listed below.

=======  ======================================  ===================================================================
Release  Target                                  Work
=======  ======================================  ===================================================================
1.0      ``make path-families``                  Worst setup and hold slack by path family
1.0      ``make floorplan-picture``              ``doc/floorplan.png`` from the final DEF
1.1      ``make eco-bench``                      Lock, design and testbench checks of the patched sources
1.1      ``make eco-plan``                       The comparison that finds the changed registers
1.1      ``make eco-layout``                     The ECO on release 1.0's final database
1.1      ``make eco-picture``                    ``doc/eco_patch.png``
1.2      ``make g900-bench``                     Lock, design and testbench checks of the grade's copy at 1.111 ns
1.2      ``make g900-place``, ``g900-final``     Placement and final layout, in ``build/g900/``
1.2      ``make g900-signoff``                   Sign-off with the grade's own checks
1.2      ``make g900-paths PATH_STAGE=stage``    Worst setup and hold slack by path family of one layout stage
1.2      ``make g900-picture``                   ``doc/g900_spares.png``
1.3      ``make counters-bench``                 Bench of its copy at 1.111 ns
1.3      ``make counters-plan``                  The comparison that finds the changed register and clock gates
1.3      ``make counters-layout``                The metal-only ECO on release 1.2's final database
1.3      ``make counters-timing``                Slack of the new paths before and after
1.3      ``make counters-signoff``               Sign-off of both parts with the own checks
1.3      ``make counters-picture``               ``doc/counters_patch.png``
1.4      ``make power-bench``                    Bench of its copy at 1.111 ns
1.4      ``make power-final``                    Its layout, in ``build/power/``
1.4      ``make power-checks``                   Its own checks
1.4      ``make power-hold``                     Hold buffers by class and cause
1.4      ``make power-clock-check``              The macro clock check on the RTL
1.4      ``make power-port-clock``               Stream port registers' clock arrival against release 1.3's
1.4      ``make power-signoff``                  Sign-off of both parts with the own checks
1.4      ``make power-picture``                  ``doc/power_gates.png``
1.5      ``make s32-bench``                      Bench of the derivative's copy at 1.25 ns
1.5      ``make s32-place``, ``s32-final``       Placement and final layout, in ``build/s32/``
1.5      ``make s32-checks``                     Its own checks
1.5      ``make s32-hold``                       Hold buffers by class and cause, at most 1,830
1.5      ``make s32-clock-check``                The macro clock check on the RTL (``-netlist``: final netlist)
1.5      ``make s32-port-clock``                 Stream port registers' clock arrival at SS and FF
1.5      ``make s32-paths PATH_STAGE=stage``     Worst setup and hold slack by path family of one layout stage
1.5      ``make s32-signoff``                    Sign-off with the own checks
1.5      ``make s32-picture``                    ``doc/s32_layout.png``
1.5      ``make s32-mutant28``                   Mutant 28's proof and its check input on the derivative's copy
1.6      ``make peak-sources``, ``peak-synth``   The copy with five patches in ``build/peak/src``, and its synthesis
1.6      ``make peak-layout``                    The ECO stage on release 1.5's final database, in ``build/peak/``
1.6      ``make peak-timing``                    The patch's endpoints on release 1.5's and the final database
1.6      ``make peak-timing-signoff``            The same with the last sign-off run's parasitics
1.6      ``make peak-lec``                       Proofs of the synthesized netlist and of the final one, named by
                                                 ``s32/peak_flops.map``
1.6      ``make peak-checks``                    Its own checks, with the map's comparison
1.6      ``make peak-bench``                     Bench of the copy
1.6      ``make peak-clock-check``               The bound checks, the bank read check and the macro clock check
                                                 with every RTL run (``-netlist``: the bench on the final netlist)
1.6      ``make peak-mutant28``                  Mutant 28's proof on the copy
1.6      ``make peak-busy-proof``                Proof that row issue's A2 term of ``busy`` is redundant, and its check
                                                 input
1.6      ``make peak-adder-faults``              Adder stuck-at faults that the distance case reaches, all 256
1.6      ``make peak-signoff``                   Sign-off with the own checks
1.6      ``make peak-handoff``                   Views, their checks, and the abstract against release 1.5's
1.6      ``make peak-picture``                   ``doc/peak_layout.png``
1.7      ``make repair-sources``                 Both copies, in ``build/repair/src`` and ``src_800``
1.7      ``make repair-final``                   Its layout, in ``build/repair/``
1.7      ``make repair-bench``                   Bench of its copy at 1.111 ns
1.7      ``make repair-checks``                  Its own checks
1.7      ``make repair-hold``                    Hold buffers by class and cause, at most 2,400
1.7      ``make repair-clock-check``             The macro clock check on the RTL (``-netlist``: final netlist)
1.7      ``make repair-faults``                  The four input cases on release 1.4's and release 1.7's sources
1.7      ``make repair-mutant28``                Mutant 28's proof on the copy
1.7      ``make repair-port-clock``              Stream port registers' clock arrival against release 1.4's
1.7      ``make repair-signoff``                 Sign-off of both parts with the own checks
1.7      ``make repair-handoff``                 Views, their checks, and the abstract against release 1.0's
1.7      ``make repair-picture``                 ``doc/repair_layout.png``
1.8      ``make repair32-final``                 Its layout, in ``build/repair32/``
1.8      ``make repair32-bench``                 Bench of its copy at 1.25 ns
1.8      ``make repair32-checks``                Its own checks
1.8      ``make repair32-hold``                  Hold buffers by class and cause, at most 1,830
1.8      ``make repair32-clock-check``           Release 1.6's bound checks with every RTL run (``-netlist``: the
                                                 bench on the final netlist)
1.8      ``make repair32-faults``                The four input cases on release 1.6's and release 1.8's sources
1.8      ``make repair32-mutant28``,             Mutant 28's proof, the busy term proof and the adder faults on
         ``repair32-busy-proof``,                the copy
         ``repair32-adder-faults``
1.8      ``make repair32-port-clock``            Stream port registers' clock arrival against release 1.5's
1.8      ``make repair32-signoff``               Sign-off with the own checks
1.8      ``make repair32-handoff``               Views, their checks, and the abstract against release 1.5's
1.8      ``make repair32-picture``               ``doc/repair32_layout.png``
=======  ======================================  ===================================================================

The folders of the repository are listed below.

=================  ===========================================================================================
Folder             Contents
=================  ===========================================================================================
``rtl/``           SystemVerilog, one module per file
``tb/``            Testbench and the project's own models of the macro and clock gate cell
``model/``         Bit-exact reference model and vector generator
``tests/cases/``   Generated test vectors
``constraints/``   SDC by mode
``flow/``          Layout stages and settings
``scripts/``       Own checks
``signoff/``       Sign-off configuration and locked limits
``tools/``         Everything that names the team's tools
``eco/``           Releases 1.1, 1.3, 1.4 and 1.7: the source patches, the ECO scripts and their make rules
``grade/``         Releases 1.2 and 1.4: the make rules and layout settings of the two layouts at 900 MHz
``s32/``           Releases 1.5, 1.6 and 1.8: the derivative's patches, make rules, layout settings and
                   release 1.6's ECO stage with its map of spare flops
``doc/``           Specification, interface, design review, integration notes, releases, pictures
``runs/``          Run log and records
=================  ===========================================================================================
