===========================
Otter-CRE integration notes
===========================

``otter_cre`` is a flat hard block in ASAP7, 114.48 um square, with a core clock ``clk`` at 800 MHz (900
MHz in release 1.2, either in releases 1.3 and 1.4) and a register ring clock ``ring_clk`` at 100 MHz. It contains eight
``fakeregfile_128x64`` macros. At the top it is placed with the receive parser abutting its west edge and
the transmit scheduler facing its east edge. Unless a figure names another run, it comes from run r10, the
sign-off of release 1.0, the layout that the flow of commit 1d0d7ba builds from the RTL frozen at d7db934.
That run gave SIGNOFF PASS in both modes at the SS, TT and FF corners (Otter-CRE README, Targets and
results). The views and their checks were made from the same layout with sign-off's extraction. Release
1.1 is a functional ECO on that layout, signed off in run r11, and section 8 gives what it changes for the
top. Release 1.2 is a 900 MHz grade of release 1.1's function in the same outline and pins, signed off in
run r13, and section 9 gives its figures. Release 1.3 is a metal-only change of release 1.2 for both parts,
signed off in run r15, and section 10 gives what it changes. Release 1.4 lays release 1.3's function out
again with gated macro clocks, for both parts, signed off in run r17, and section 11 gives its power,
drop and clock latency.


1 Hand-off views
================

``make handoff`` builds every view below from the checkout and the installed tools, holds each one to the
layout by a check of its own, and fails when any check fails. The views are written under ``build/final/``.
None of them is committed, because ``build/`` is outside version control, and make rebuilds them when a
script, a constraint or the layout changes. A clean build reads the router's extraction, and
``VIEW_PARASITICS=build/signoff/otter_cre/parasitics`` makes the views from sign-off's extraction after a
sign-off run.

=============  =================================  =========================================================
View           Path under ``build/final/``        Made by
=============  =================================  =========================================================
Layout         ``otter_cre.gds``                  ``flow/gds.py``, final DEF merged with the kit's cell GDS
Abstract       ``otter_cre.lef``                  ``flow/views.tcl``, written in the SS session
Timing model   ``otter_cre_<corner>.lib``         ``flow/views.tcl``, one session per corner (SS, TT, FF)
Parasitics     ``otter_cre_<corner>.spef``        ``flow/views.tcl``, in the same session as the model
Netlist        ``otter_cre.v``                    ``flow/finish.tcl``, without fill and tap cells
Constraints    ``otter_cre_<mode>_<corner>.sdc``  ``scripts/handoff_sdc.tcl``, one file a mode and corner
Clock latency  ``otter_cre_clock_<corner>.rpt``   ``scripts/clock_report.tcl``, SS and FF
=============  =================================  =========================================================

Each Liberty file is written in a session of its own, because with several corners loaded the fast model
would take the slow clock-to-output. The models are timed without the port driving cell, so the driver at
the top sets the input slew through the model's tables. Each model also holds the block's clock tree as
minimum and maximum clock tree path tables, so timing at the top sees the insertion delay of section 3.
The final database (``otter_cre.odb``) and DEF (``otter_cre.def``) are written next to the views.

By their Liberty headers the SS model is characterized at 0.63 V and 100 C and the FF model at 0.77 V
and 0 C. The checks of the views are listed below with their results in run r10.

=============  ==================================================================  =======================
View           Check                                                               Result, run r10
=============  ==================================================================  =======================
Constraints    Each file read by a plain timer on the delivered netlist and SPEF   Within 0.005 ps
               gives the slack of every data port within 1 ps of
               ``constraints/<mode>.sdc``, with no warning
Timing model   Setup and hold at the inputs, clock to output at the outputs, per   Within 0.65 ps (SS),
               port group, within 2 ps or 2% of the flat netlist with its SPEF     0.41 ps (FF)
Abstract       Size, every pin's layer and shapes, and obstructions against the    Passed
               final DEF
Clock latency  Insertion delay at most 350 ps and skew at most 80 ps               Passed (section 3)
=============  ==================================================================  =======================


2 Outline, pins and power
=========================

2.1 Outline and blockages
-------------------------

The abstract is a ``CLASS BLOCK`` macro of 114.48 x 114.48 um (13,106 um²) with its origin at the lower
left corner. Its standard cells and macros fill 64.7% of the core. Signals inside the block use
M1 to M7, and M8 and M9 carry only power. The abstract obstructs M1 to M9 and the threshold-voltage layers
over the whole outline, so the top routes no wire across the block and reaches it only at its pins.

2.2 Signal pins
---------------

The block has 619 signal pins, all on the west, east and south edges, and none on the north edge. They are
listed below from the abstract. Positions are the lower left corners of the pin shapes in um from the
block origin.

=======  ====================================  =======  ==============  ================================
Edge     Ports                                 Pins     Layers          Position
=======  ====================================  =======  ==============  ================================
West     ``s_axis_*``                          281      M4 141, M6 140  y = 13.344 to 101.136
East     ``m_axis_*``                          281      M4 141, M6 140  y = 13.344 to 101.136
South    Clocks, resets, ring and scan         57       M5              x = 0.768 to 112.224
=======  ====================================  =======  ==============  ================================

On each stream edge the pins alternate between M4 and M6 about 0.3 um apart, from ``tdata[0]`` at the
south end up to ``tdata[255]``, then ``tlast``, ``tready``, ``tuser[0]`` to ``tuser[21]`` and ``tvalid``.
The east pins are at the same heights as the west pins. The south pins are grouped as given below.

=========================================  ======================
Ports                                      x (um)
=========================================  ======================
``scan_in[0]`` to ``scan_in[7]``           0.768 to 1.440
``ring_in_valid``, ``ring_in_data[15:0]``  27.936 to 31.008
``ring_rst_n``, ``ring_clk``, ``rst_n``    28.032, 29.760, 29.952
``ring_out_valid``, ``ring_out_data``      30.720 to 33.120
``scan_out[0]`` to ``scan_out[8]``         33.024 to 33.888
``scan_en``                                50.880
``clk``                                    57.216
``scan_in[8]``                             112.224
=========================================  ======================

2.3 Supply pins
---------------

The supply pins are the block's M9 straps, which run north to south from y = 2.151 um to 112.329 um. They
are listed below, with sizes from ``flow/settings.tcl`` and places from the PINS section of the final DEF.

=====  =======  ========  =========  ==============================
Net    Straps   Width     Pitch      Centres (x, um)
=====  =======  ========  =========  ==============================
VDD    10       1.6 um    10.8 um    10.76 + 10.8 k, k = 0 to 9
VSS    10       1.6 um    10.8 um    7.56 + 10.8 k, k = 0 to 9
=====  =======  ========  =========  ==============================

Neighbouring VDD and VSS straps are 1.6 um apart, and no other layer carries a supply pin. The top must
connect its grid to every one of the 20 straps.

2.4 Static IR drop
------------------

The block's own static drop was measured with every M9 pin held at an ideal supply in the sign-off's IR
check, at the block's power in the same run. In release 1.x that is 59.86 mW (55.53 mW of it in the eight
macros, which includes 2.5 mW assumed per macro, run r10). In the 900 MHz grade it is 67.23 mW (62.36 mW
in the macros at 2.82 mW assumed each, run r13), about 12% more. The drop at the top adds to the block's
own, so the specification's limit of 3% per rail (21 mV of 0.7 V) is divided between the levels. The
share left to the top, up to the block's M9 pins, is derived below for each grade.

=======  ========================  ==================  ========================  ==================
Rail     Block, 1.x (run r10)      Left to the top     Block, 1.2 (run r13)      Left to the top
=======  ========================  ==================  ========================  ==================
VDD      4.82 mV, 0.69%            16.2 mV, 2.31%      5.42 mV, 0.77%            15.6 mV, 2.23%
VSS      5.24 mV, 0.75%            15.8 mV, 2.25%      5.89 mV, 0.84%            15.1 mV, 2.16%
=======  ========================  ==================  ========================  ==================

A top that takes the 900 MHz grade must meet the smaller share. The macro power rests on a typical-only
model, so every drop is an estimate (section 7).


3 Clocking
==========

``clk`` enters on M5 at x = 57.216 um, the middle of the south edge. The tree is built from that pin, and
the sixteen macro clock pins (``rclk`` and ``wclk`` of each macro) are balanced with the register sinks.
The insertion delay and skew of the routed layout with sign-off's extraction are given below, from the
clock reports ``otter_cre_clock_SS.rpt`` and ``otter_cre_clock_FF.rpt``. A sink's insertion delay is taken
midway between its early and late arrival, and the sinks are 6,947 registers and the 16 macro clock pins.

==========================  ========  ========  ===========
Figure                      SS (ps)   FF (ps)   Limit (ps)
==========================  ========  ========  ===========
Mean at the registers       185.4     116.6
Smallest insertion delay    165.8     105.9
Largest insertion delay     201.1     126.7     350
Skew                        35.3      20.9      80
Mean at macro clock pins    188.4     119.1
==========================  ========  ========  ===========

The receive parser and the transmit scheduler exchange the streams with the block unsynchronized. Their
budgets outside the block, 560 ps for ``s_axis_*`` and 500 ps for ``m_axis_*`` in both directions, are
counted from the mean clock arrival at the block's registers. The constraints take it at the register
nearest that mean, and the hand-off constraints state that register's arrival at each corner, as listed
below. The top must balance the stream registers of the parser and the scheduler to the arrival at the
``clk`` pin plus the mean below, at every corner.

==========================  ========  ========  ========
Figure                      SS (ps)   TT (ps)   FF (ps)
==========================  ========  ========  ========
Mean arrival, ``clk``       185.4     140.7     116.6
Reference register, early   168.6     128.6     107.4
Reference register, late    202.2     152.7     125.9
Mean arrival, ``ring_clk``  88.4      66.6      54.7
==========================  ========  ========  ========

Note that the mean differs by 68.8 ps between SS and FF, so a fixed delay balanced at one corner does not
hold at the other. A difference from the block's mean arrival is taken out of the outside budget in one
direction and out of the hold margin in the other, because the minimum port delays are 0.

``ring_clk`` enters on M5 at x = 29.760 um and is asynchronous to ``clk``. The ring ports are timed against
the mean ``ring_clk`` arrival (section 6.2) and need no balancing against ``clk``. The clock reports cover
``clk`` only.


4 Resets
========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each is synchronized inside in its
own domain by two flops, and the core reset is then distributed synchronously. No register has an
asynchronous reset, so both clocks must run while a reset is asserted. Both resets must be asserted at
power-up and held for at least 4 ``ring_clk`` cycles (40 ns). The core reset takes effect at the fourth
``clk`` edge after ``rst_n`` falls and is released with the same delay.

``rst_n`` alone clears the core, drops every chunk and result in the block and holds ``s_axis_tready`` and
``m_axis_tvalid`` at 0, while the ring node keeps passing frames. ``ring_rst_n`` alone resets the ring node
and leaves the streams untouched. The outcome at the ports, including ring accesses in flight, is given in
Otter-CRE interface, Resets, and in Otter-CRE interface, Resets in mid-traffic and during a ring access.


5 Scan
======

Scan is full, with nine chains stitched by location. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``ring_clk``, so no chain crosses a clock domain and none needs a lockup latch. The chains are listed below
with their lengths from ``build/layout/scan_chains.rpt``.

=======  ============  ===============  ================  =======  =====================
Chain    Clock         Input            Output            Flops    Data at the output
=======  ============  ===============  ================  =======  =====================
0 to 2   ``clk``       ``scan_in[k]``   ``scan_out[k]``   869      Inverted
3 to 7   ``clk``       ``scan_in[k]``   ``scan_out[k]``   868      True
8        ``ring_clk``  ``scan_in[8]``   ``scan_out[8]``   117      Inverted
=======  ============  ===============  ================  =======  =====================

The 7,064 flops are ``SDFH`` scan flops, which have only a QN output, and each one drives the next scan
input from QN. A chain therefore inverts at every stage, and a chain of odd length delivers the complement
of the bit shifted in. Test patterns must account for this.

In shift mode ``scan_en`` is held at 1, and both clocks run at 100 MHz. ``scan_en`` also opens every clock
gate. The memory wrapper holds the read and write enables of every macro low while ``scan_en`` is 1, because
the shifting address and enable registers would otherwise read and write one address at the same edge. The
macro contents are therefore neither scanned nor changed by a shift. The scan shift simulation passed on
all nine chains with no mismatch on the final netlist of run r10.


6 Timing modes and constraints
==============================

6.1 Modes
---------

The block is closed in the two modes below. Both modes use 40 ps of setup and 10 ps of hold uncertainty.

=========  ===============  ==============  ============  ===============================
Mode       ``clk``          ``ring_clk``    ``scan_en``   SDC
=========  ===============  ==============  ============  ===============================
func       1,250 ps         10,000 ps       0             ``otter_cre_func_<corner>.sdc``
shift      10,000 ps        10,000 ps       1             ``otter_cre_shift_<corner>.sdc``
=========  ===============  ==============  ============  ===============================

6.2 Port delays
---------------

Every port delay is given against the mean clock arrival at the block's registers. The project's own SDC
takes it from the sign-off's SDC procedures, which add a reference pin at the register nearest that mean
once the tree is built. The hand-off constraints are plain SDC. Each states the reference register's
propagated arrival at its corner as a figure (section 3), adds the late arrival to every maximum delay and
the early arrival to every minimum delay, and sets the clocks propagated. Each file must be read in a
session of its own corner, with that corner's Liberty and SPEF. The maximum delays outside the block are
listed below, and every minimum delay is 0.

=================================================  ===============  ============  ============
Ports                                              Clock            func (ps)     shift (ps)
=================================================  ===============  ============  ============
``s_axis_*``, in and out                           ``clk``          560           5,000
``m_axis_*``, in and out                           ``clk``          500           5,000
``ring_*``, in and out                             ``ring_clk``     5,000         5,000
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``   ``clk``          625           5,000
``scan_in[8]``, ``scan_out[8]``                    ``ring_clk``     5,000         5,000
``rst_n``                                          ``clk``          625           5,000
``ring_rst_n``                                     ``ring_clk``     5,000         5,000
=================================================  ===============  ============  ============

6.3 Derates and crossings
-------------------------

Cell and net delays are derated by 0.95 early and 1.05 late. The macro has a typical view only, so its
delays are derated by 0.90 and 1.10, and its setup and hold checks are raised by 10%.

The two resets are asynchronous inputs, and only the register handshake crosses between the clocks.
These paths are bounded rather than cut, and the bounds ignore clock latency. A reset path runs from its
pin to the first flop of a synchronizer and is bounded to one period of its own clock (1,250 ps for ``rst_n``,
10,000 ps for ``ring_rst_n``). The handshake paths are bounded to 1,250 ps in both directions, because
request and acknowledge pass two-flop synchronizers while address and data are held. Hold is not checked
on any of them. In shift mode every bound is one shift period of 10,000 ps.

6.4 Constraints at the top
--------------------------

The block's ports were closed with a ``BUFx4_ASAP7_75t_L`` driving every input and a load of 5 fF on every
output. The top's SDC must carry the same driver and load on these ports, because a weaker driver or a heavier
load takes time from the block's inside budgets. The top must also declare ``ring_clk`` asynchronous to
``clk``, hold ``scan_en`` at 0 in the func mode and at 1 in shift, and keep the stream paths of the parser
and the scheduler within the outside budgets of section 6.2.

Sign-off of run r10 gives a worst setup slack of +33.4 ps at SS and a worst hold slack of +9.2 ps at FF
in the func mode, and +4,446 ps of setup and +9.2 ps of hold in the shift mode. The worst hold paths are
scan connections inside the block and do not reach a port.


7 Known limits of the views
===========================

The ``fakeregfile_128x64`` macro has a typical-only Liberty view and no layout. The same typical view is
read in the SS and FF sessions, so the macro's arcs inside ``otter_cre_SS.lib`` and ``otter_cre_FF.lib``,
the timing of every path through a macro, the insertion delay at the macro clock pins, the block's power
and its IR drop are estimates. The macro is a black box in the GDS, where its cell is left empty, and in
LVS, so nothing inside it is checked by DRC or LVS.

The timing model carries the func mode only, with ``scan_en`` held at 0, so shift timing at the top needs
the flat netlist. Its clock-to-output arcs carry no derate, while its setup and hold arcs already hold the
block's, so the top must apply its 5% cell derate to the model as to any cell. The model cannot carry the
bounds on the resets, which are ``set_max_delay -ignore_clock_latency`` with hold not checked. It times each
reset as a setup arc against its clock with the latency taken off, and so reads more slack than the flat
netlist (``rst_n`` 541.4 ps against 387.8 ps at SS in run r09). The top should take the resets from the
flat netlist. The crossings between ``clk`` and ``ring_clk`` are inside the block and meet no port.

ASAP7's clock gates pass no clock edge in the timer once ``scan_en`` holds their SE pin at 1, so a shift
mode session with the stock Liberty leaves every gated register untimed. The hand-off checks read run-time
copies of the sequential Liberty without the ``when`` condition of the gate's clock arc, and a top that
times the shift mode must do the same.

The abstract's obstruction on M9 also covers the supply pins, so the top reaches the straps only through
the pin shapes.


8 Releases
==========

Nine releases of the block are delivered. Releases 1.0 to 1.4 and 1.7 have the same outline, pins and
supply pins, and each has its own set of views. Release 1.5 is a derivative with a top name, outline and
views of its own (section 12), and releases 1.6 and 1.8 keep its outline and pins (sections 13 and 15). Releases 1.0 and 1.1 also share the clock tree and constraints, release 1.2 is the
900 MHz grade of section 9, release 1.3 is a metal-only change of release 1.2 that serves both the
800 MHz and the 900 MHz part (section 10), and release 1.4 is release 1.3's function laid out again with
gated macro clocks, for both parts (section 11). Releases 1.7 and 1.8 repair the input unit of releases 1.4
and 1.6 on new layouts (sections 14 and 15).

=======  =========================  ==============================  ==========================================
Release  Views                      Signed off                      Function
=======  =========================  ==============================  ==========================================
1.0      ``build/final/``           run r10, commit 1d0d7ba layout  E5M2 results overflow to infinity
1.1      ``build/eco/final/``       run r11, ECO of commit 04a2593  E5M2 results saturate to +-57,344
1.2      ``build/g900/final/``      run r13, commit 5f63264         As 1.1, at 900 MHz
1.3      ``build/counters/final/``  run r15                         As 1.2, counters saturate, CONFIG[15:12]
                                                                    reads metal revision 1
1.4      ``build/power/final/``     run r17, commit dfe861f layout  As 1.3, macro clocks gated
1.5      ``build/s32/final/``       run r21                         ``otter_cre_s32``: as 1.4 at ``SLOTS`` =
                                                                    32, in an outline of its own (section 12)
1.6      ``build/peak/final/``      run r23, ECO of 1.5             ``otter_cre_s32``: as 1.5, STATUS.peak
1.7      ``build/repair/final/``    run r25, commit c4c2bf2 layout  As 1.4, input unit repaired, both parts
1.8      ``build/repair32/final/``  run r26, commit c4c2bf2 layout  ``otter_cre_s32``: as 1.6, input unit
                                                                    repaired
=======  =========================  ==============================  ==========================================

For the top, release 1.1 changes the function alone. An E5M2 result that overflows, or that comes from an
FP32 infinity, is 8'h7B or 8'hFB (+-57,344) instead of 8'h7C or 8'hFC, as the interface's result section
states. BF16 and E4M3 results, NaN and every other E5M2 result are unchanged. The consumers of the result
stream, which convert both FP8 formats with saturation, see no infinity from either FP8 format.

The release 1.1 abstract is byte for byte release 1.0's, so the placement, pin access and power hook-up of
the block at the top do not change. Its clock reports agree with release 1.0's within 0.1 ps at SS and FF
(185.5 ps mean, 201.2 ps largest and 35.3 ps skew at SS with sign-off's extraction), so a top balanced to
section 3 stays balanced. The port timing of its models is compared with release 1.0's below. The patch
adds 129 cells between the register file macros' read pins and the output buffer, inside the block. The
block's worst setup slack moves from +33.4 ps to +33.2 ps, and its worst hold slack stays at +9.2 ps.

The timing models of release 1.1 agree with release 1.0's within 0.08 ps on the setup and hold figure of
every port at SS and FF. The hand-off constraints state the arrival of the register nearest the mean
clock arrival (section 6.2). At SS another register is nearest in release 1.1 (``u_regs.slot_info_q[8]``,
early 169.2 ps and late 200.2 ps, in place of ``g_lane[7].u_lane.u_add.a2_zero_sign`` at 168.0 ps and
201.5 ps), so the port slacks under the constraints of ``otter_cre_func_SS.sdc`` and
``otter_cre_shift_SS.sdc`` move by up to 1.3 ps. At TT and FF they agree within 0.5 ps. These figures
come from the router's extraction of both layouts in one build.


9 Release 1.2, 900 MHz grade
============================

Release 1.2 is release 1.1's function laid out again with ``clk`` at 900 MHz (1,111 ps), signed off in
run r13. Its abstract is byte for byte release 1.0's, so the top can take either grade in the same
place, with the same pins, supply hook-up and routing blockages. The ring clock, the scan shift mode and
every port delay in ns are the same as in release 1.x. The grade's constraints are
``constraints/func_900.sdc``, which sets the period and reads ``constraints/func.sdc``, and its hand-off
constraints in ``build/g900/final/`` state the 1,111 ps clock. The receive parser and the transmit
scheduler keep their 560 ps and 500 ps, so the block's share of each stream path is 511 ps and 571 ps
(specification section 6.2).

Power and drop rise by about 12%, and the top's share of the drop limit shrinks as section 2.4 gives.
The clock latency moves as well. Its figures from the clock reports of the grade's clean build (router
extraction) are given below, and sign-off's own extraction gave a mean of 181.6 ps at SS and 113.4 ps at
FF with 24.5 ps of skew.

==========================  ============  ============  ===========
Figure                      SS (ps)       FF (ps)       Limit (ps)
==========================  ============  ============  ===========
Mean at the registers       181.8         113.3
Smallest insertion delay    171.1         107.1
Largest insertion delay     195.9         123.1         350
Skew                        24.8          16.0          80
Mean at macro clock pins    185.2         116.7
==========================  ============  ============  ===========

The hand-off constraints count the port delays from the register nearest the mean arrival, as in section
3. Those arrivals are listed below for the grade. The top rebalances the stream registers of the receive
parser and the transmit scheduler to the grade's mean at every corner, because release 1.x's balance
point (section 3) is about 3 ps later (2.7 to 2.9 ps from SS to FF in clean builds of both) and does not
carry over.

==========================  ========  ========  ========
Figure                      SS (ps)   TT (ps)   FF (ps)
==========================  ========  ========  ========
Mean arrival, ``clk``       181.8     137.2     113.3
Reference register, early   165.8     126.4     104.2
Reference register, late    197.8     148.0     122.4
Mean arrival, ``ring_clk``  103.6     78.1      64.1
==========================  ========  ========  ========

The grade carries 306 spare cells (specification section 9.5) for later metal-only ECOs, fixed and with
their inputs tied low. They are in the netlist and the GDS, and the timing views do not see them. The
worst setup slack of the grade is +40.1 ps at SS and its worst hold slack +8.7 ps at FF, both inside the
block.


10 Release 1.3, saturating counters
===================================

Release 1.3 is release 1.2's layout with a metal-only change: the four event counters stop at 16'hFFFF,
and CONFIG[15:12] reads the metal revision, 4'h1 (0 in releases 1.0 to 1.2). Every cell, the clock tree
and the pins are release 1.2's, and only M1 to M4 and the vias V1 to V3 changed, on 40 nets near the
register unit. The abstract is byte for byte release 1.0's.

For a 900 MHz top nothing physical changes from release 1.2. Its clock reports agree with release 1.2's
within 0.1 ps at SS and FF, and its timing models with release 1.2's within 1 ps on every arc, so a top
balanced to section 9 stays balanced. The hand-off constraints state the arrival of the register nearest
the mean clock arrival, and another register is nearest in release 1.3, so the stated reference arrivals
move by up to 0.9 ps against release 1.2's (at SS 166.7 ps early and 196.9 ps late, in place of 165.8 ps
and 197.8 ps). Port slacks under the two sets of files differ by that much.

An 800 MHz top takes the same layout, signed off at 1,250 ps with release 1.0's limits. For it, release
1.3 is physically release 1.2, with release 1.2's clock tree and latency, not release 1.0's or 1.1's. A top
that used release 1.0 or 1.1 rebalances the receive parser and the transmit scheduler to release 1.2's
mean arrival (section 9; about 3 ps earlier than release 1.x's at every corner) and takes release 1.3's
views. Its functional constraints are ``otter_cre_func_800_<corner>.sdc``, written from
``constraints/func.sdc`` at 1,250 ps; the Liberty, parasitics, abstract, netlist and shift constraints
serve both parts.

Software sees two changes. A counter at 16'hFFFF stays there until it is cleared, so a read of 16'hFFFF
means at least 65,535 events since the last clear, and a clearing write still leaves 1 when an event falls
in its cycle. CONFIG reads 0x1040 with ``SLOTS`` = 64 in place of 0x0040, and a driver that tests CONFIG
for the slot count masks bits [6:0]. Nothing else at the ports or in the registers changed
(Otter-CRE interface, sections 5 and 6.2).



11 Release 1.4, gated macro clocks
==================================

Release 1.4 is release 1.3's function laid out again at 1,111 ps with a clock gate in front of each macro
clock pin and fewer hold buffers, signed off in run r17 as both the 900 MHz and the 800 MHz part. Nothing
changes at the ports or in the registers, and CONFIG reads 0x1040 as in release 1.3 (Otter-CRE interface,
section 5.1). The abstract is byte for byte release 1.0's, so the placement, pin access, supply hook-up and
routing blockages at the top stay as they are. The views are in ``build/power/final/``, with the 800 MHz
part's functional constraints as ``otter_cre_func_800_<corner>.sdc``, as in release 1.3.

11.1 Power and drop
-------------------

The macros' clock pins now switch only in the cycles in which their port is used, which more than halves
the block's power at the sustained workload. The figures below come from the sign-off runs of both
releases at the locked workload (TT), and they rest on the typical-only macro model, so they are
estimates.

=============================  =================  =================  =================  =================
Figure                         1.3, 900 MHz       1.4, 900 MHz       1.3, 800 MHz       1.4, 800 MHz
=============================  =================  =================  =================  =================
Total                          67.23 mW           33.58 mW           60.05 mW           30.47 mW
Macros                         62.36 mW           29.19 mW           55.53 mW           26.38 mW
Clock network                  1.98 mW            1.60 mW            1.80 mW            1.46 mW
Sequential                     1.76 mW            1.76 mW            1.66 mW            1.65 mW
Combinational                  1.12 mW            1.03 mW            1.08 mW            0.99 mW
Leakage                        1.12 mW            1.12 mW            1.12 mW            1.12 mW
Static drop, VDD               5.42 mV, 0.77%     3.02 mV, 0.43%     4.82 mV, 0.69%     2.70 mV, 0.39%
Static drop, VSS               5.89 mV, 0.84%     2.79 mV, 0.40%     5.25 mV, 0.75%     2.52 mV, 0.36%
=============================  =================  =================  =================  =================

The share of the 3% drop limit left to the top grows to 18.0 mV (VDD) and 18.2 mV (VSS) for the 900 MHz
part and to 18.3 mV and 18.5 mV for the 800 MHz part. A top that sized its grid for release 1.2 or 1.3 has
that margin in hand, and one that keeps its supply current budget from those releases may lower it by
about 34 mW at 900 MHz and 30 mW at 800 MHz. The 2.82 mW assumed per macro at 900 MHz (2.5 mW at 800 MHz)
is unchanged. Note that a workload with more reads than the locked one draws more, up to the bound of the
specification, section 9.7.5 (at most half of the clock-pin power saved).

11.2 Clock latency
------------------

The tree is new, so the clock latency moves. Its figures from the clock reports of the clean build
(router extraction) are given below. Sign-off's own extraction gave a mean of 173.3 ps at SS and 108.1 ps
at FF with 24.6 ps of skew.

===============================  ============  ============  ===========
Figure                           SS (ps)       FF (ps)       Limit (ps)
===============================  ============  ============  ===========
Mean at the registers            173.6         108.1
Smallest insertion delay         161.8         95.5
Largest insertion delay          186.4         117.5         350
Skew                             24.6          22.0          80
Mean at macro clock pins         175.3         104.7
Macro pins after lane registers  +2.6          -2.2
===============================  ============  ============  ===========

The registers at the stream ports come 5 to 13 ps earlier at SS than in release 1.3, and 2 to 9 ps earlier
at FF (``make power-port-clock``). At SS that is beyond the 10 ps within which a top need not
rebalance, so a top that takes release 1.4 rebalances the receive parser and the transmit scheduler to the
arrivals below, which the hand-off constraints also state. The arrival at each group of port registers,
late and with the sign-off's 5% derate, is given below against release 1.3.

=====================================  ===================  ===================  ===================  ===================
Port registers (late arrival, mean)    1.3, SS              1.4, SS              1.3, FF              1.4, FF
=====================================  ===================  ===================  ===================  ===================
Chunk input (536 registers)            195.1 ps             188.9 ps             121.9 ps             117.6 ps
``s_axis_tready`` (1 register)         203.9 ps             191.9 ps             127.4 ps             121.7 ps
Result output (280 registers)          197.9 ps             186.4 ps             121.4 ps             115.6 ps
``m_axis_tready`` (7 registers)        200.8 ps             194.7 ps             125.4 ps             123.0 ps
=====================================  ===================  ===================  ===================  ===================

The hand-off constraints count the port delays from the register nearest the mean arrival, as in section
3. Those arrivals are listed below. The ring clock's tree is new as well, and it arrives about 7 ps later
at SS than in release 1.3. Its 5 ns budgets leave that without effect.

==========================  ========  ========  ========
Figure                      SS (ps)   TT (ps)   FF (ps)
==========================  ========  ========  ========
Mean arrival, ``clk``       173.6     130.8     108.1
Reference register, early   157.1     118.9     99.1
Reference register, late    190.0     142.8     117.0
Mean arrival, ``ring_clk``  110.4     83.4      68.9
==========================  ========  ========  ========

11.3 Timing at the ports and inside
-----------------------------------

The Liberty views are new and replace release 1.3's. The worst setup slack inside the block is +54.3 ps
at SS for the 900 MHz part and +193.3 ps for the 800 MHz part, and the worst hold slack +8.3 ps at FF in
both modes, against the 10 ps that the repair keeps in hand (specification section 9.7.4). The block
carries release 1.2's 306 spare cells, in the same clusters, for later metal-only changes.


12 Release 1.5, the 32-slot derivative
======================================

Release 1.5 is ``otter_cre_s32``, release 1.4's function at ``SLOTS`` = 32 with eight 64x64 register files,
for a part that keeps at most 32 chunks open in each slice. It is a block of its own: its GDS cell, abstract,
netlist and views are named ``otter_cre_s32``, and a chip library can hold it beside ``otter_cre``. It is
built and signed off at 800 MHz alone (1,250 ps, the constraints of section 6), in run r21. What software and
the sender see is given in the interface specification, section 9: CONFIG reads 0x1020, and slots 32 to 63
answer with status 2 and data 0. The views are in ``build/s32/final/`` and ``build/s32/handoff/``, with
``func`` and ``shift`` constraints at SS, TT and FF.

12.1 Abstract and pins
----------------------

The abstract ``otter_cre_s32.lef`` is 103.68 um square, with obstructions over M1 to M9 like release 1.0's,
619 signal pins and the two supply pins on M9. The pins keep release 1.0's edges, order and layers at the
new size, as listed below (coordinates of the pin centres in um from the die's lower left corner).

=============================  =====  ======================  ==========================================
Pins                           Layer  Edge                    Place
=============================  =====  ======================  ==========================================
``s_axis_*`` (281)             M4/M6  West                    y 12.25 to 91.45, in bus order
``m_axis_*`` (281)             M4/M6  East                    y 12.25 to 91.45, in bus order
``clk``                        M5     South                   x 51.85
``ring_clk``, ``ring_*``       M5     South                   x 11.53 to 15.76
``rst_n``                      M5     South                   x 23.44
``scan_en``, ``scan_in[*]``,   M5     South                   x 0.78 to 102.83
``scan_out[*]``
``VDD``, ``VSS``               M9     Straps over the core    Nine straps each, 10.8 um pitch
=============================  =====  ======================  ==========================================

12.2 Power and drop
-------------------

The figures below come from the derivative's sign-off at the locked workload (TT, 1,250 ps) against
release 1.4's 800 MHz part. They rest on the typical-only macro model and are estimates.

==============================  ====================  ====================
Figure                          1.4, 800 MHz (r17)    1.5 (r21)
==============================  ====================  ====================
Total                           30.47 mW              30.13 mW
Macros                          26.38 mW              26.37 mW
Clock network                   1.46 mW               1.22 mW
Sequential                      1.65 mW               1.64 mW
Combinational                   0.99 mW               0.89 mW
Leakage                         1.12 mW               1.08 mW
Static drop, VDD                2.70 mV, 0.39%        4.06 mV, 0.58%
Static drop, VSS                2.52 mV, 0.36%        4.09 mV, 0.58%
==============================  ====================  ====================

The worst drop lies at the macros (``g_group[1].g_macro[1]`` for VDD and ``g_group[0].g_macro[3]`` for VSS),
where each macro counts 2.5 mW. The 64x64 macro has fewer supply stripes than the 128x64, so its drop is
higher for the same power, although the M5 straps over it are twice as dense. The share of the 3% limit
left to the top is 16.9 mV on each rail. The workload is release 1.4's, so a workload with more reads draws
more, up to the bound of the specification, section 9.7.5.

12.3 Clock latency
------------------

The derivative has a tree of its own, so a top balances its receive parser and transmit scheduler to the
figures below, from the clock reports and ``make s32-port-clock`` with the hand-off parasitics (router
extraction). The hand-off constraints count the port delays from the register nearest the mean arrival.

======================================  ============  ============  ===========
Figure                                  SS (ps)       FF (ps)       Limit (ps)
======================================  ============  ============  ===========
Mean at the registers                   171.6         107.4
Largest insertion delay                 192.3         121.0         350
Skew                                    36.6          28.2          80
Macro pins after lane registers         +8.4          +0.4
Chunk input registers, late, mean       190.4         119.0
``s_axis_tready`` register, late        195.1         124.7
Result output registers, late, mean     190.4         116.8
``m_axis_tready`` registers, late mean  195.3         122.3
Reference register, early and late      155.6, 187.7  98.3, 116.5
Mean arrival, ``ring_clk``              88.2          54.9
======================================  ============  ============  ===========

12.4 Timing and scan
--------------------

The worst setup slack inside the block is the sign-off's of run r21 at SS, and the worst hold slack at FF
is above zero but below the repair's 10 ps margin, as in release 1.4. The nine scan chains keep their ports
and take the derivative's spare flops, so their lengths differ from release 1.4's, as listed below.

=======  ============  ===============  ================  ==========  ==========
Chains   Clock         In               Out               Flops       Output
=======  ============  ===============  ================  ==========  ==========
0 to 7   ``clk``       ``scan_in[k]``   ``scan_out[k]``   705 to 713  Inverted
8        ``ring_clk``  ``scan_in[8]``   ``scan_out[8]``   121         Inverted
=======  ============  ===============  ================  ==========  ==========

Every chain has an odd number of flops, each of which shifts through its inverting QN, so every chain's
output is inverted. The lengths of chains 0 to 7 are 705, 713, 705, 711, 709, 707, 707 and 709.

The spare gates and flops for later metal-only changes are listed in the specification, section 12.8.


13 Release 1.6, STATUS.peak
===========================

Release 1.6 is release 1.5's ``otter_cre_s32`` with STATUS.peak, made as a metal-only change of its layout
(run r22) and signed off in run r23. The block keeps its name, GDS cell, outline, pins, clock tree, scan
chains and placement, and its abstract equals release 1.5's. A top that places release 1.5 takes release
1.6 in the same place with the same views of pins, power and clock. The views are in ``build/peak/final/``
and ``build/peak/handoff/``.

13.1 Register change
--------------------

STATUS[15:9] reads the peak of STATUS.open slots since the core reset or the last write to STATUS, 0 to
32, and bit 15 reads 0. A write to STATUS is answered with status 0 and echoes its data as before, and it
now also sets the peak to the slots in use. CONFIG reads 0x2020, metal revision 2. The interface
specification, section 10, gives the field in full. Software that masks STATUS with 0x017F reads the same
values from releases 1.5 and 1.6, and tells the two apart by CONFIG[15:12].

13.2 Spares left
----------------

The change takes six of the 32 ``clk`` spare flops and 85 of the 256 spare gates. What is left for later
metal-only changes is listed below by cluster; the ``ring_clk`` flops of clusters 00 and 04 are all left.

=======  =====================================================  ==========  ===============
Cluster  Gates left                                             clk flops   ring_clk flops
=======  =====================================================  ==========  ===============
00       12: all but the four NAND2                             2           2
04       1: the NAND3                                           0           2
05       6: INV, BUFx2, two NOR2, NAND3, OAI21                  2           0
08       1: the NAND3                                           0           0
09       1: the BUFx2                                           2           0
12       1: the NAND3                                           0           0
13       5: INV, BUFx2, three NAND2                             2           0
Others   16 each, clusters 01 to 03, 06, 07, 10, 11, 14 and 15  2 each      0
=======  =====================================================  ==========  ===============

The gates left are 42 INV, 13 BUFx2, 39 NAND2, 32 NOR2, 14 NAND3, 10 AOI21, 11 OAI21 and 10 XOR2. The
clusters along the west edge near the register file and the slot table (04, 08, 12) have only their
NAND3 left, so a further change there reaches clusters 05, 09, 13 and 00, 25 to 60 um away.

13.3 Power, clock and timing
----------------------------

The figures below come from release 1.6's sign-off (run r23) against release 1.5's (run r21). The clock
tree, the pins and the port registers are release 1.5's, so a top keeps release 1.5's balance and
constraints (section 12.3).

====================================  ====================  ====================
Figure                                1.5 (r21)             1.6 (r23)
====================================  ====================  ====================
Power at the workload (estimate)      30.13 mW              29.94 mW
Static drop, VDD / VSS                0.58% / 0.58%         0.58% / 0.58%
Largest insertion delay, SS / FF      192.3 / 121.0 ps      192.3 / 121.0 ps
Skew, SS / FF                         36.6 / 28.2 ps        36.4 / 28.2 ps
Worst setup, func, SS                 +32.3 ps              +32.3 ps
Worst hold, FF                        +5.4 ps               +5.4 ps
====================================  ====================  ====================

Release 1.6's workload run is 104 cycles longer, since its bench ends it with a read of STATUS, and its
power is averaged over them; over release 1.5's window the part draws about release 1.5's power. The new
paths into the peak flops and the response register have over 290 ps of setup slack at SS and over 50 ps
of hold slack at FF (run r23), and none reaches a port.


14 Release 1.7, input unit repair
=================================

Release 1.7 is release 1.4's function with the input unit repaired, laid out again with release 1.4's
flow and settings and signed off in run r25 as both the 900 MHz and the 800 MHz part. Releases 1.0 to 1.6
keep three faults of the input unit, which the interface specification, section 11, lists with the rules
that avoid them. At the ports and in the registers nothing else changes, and CONFIG reads 0x1040 as in
release 1.4, so a part is known by the views that the top was built with, not by a register. The
abstract is byte for byte release 1.0's. The views are in ``build/repair/final/``, with the 800 MHz part's
functional constraints as ``otter_cre_func_800_<corner>.sdc``. The 306 spare cells of release 1.2's plan
are all unused.

14.1 Clock latency
------------------

The tree is new. Its figures from the clock reports (router extraction) are given below.

===============================  ============  ============  ===========
Figure                           SS (ps)       FF (ps)       Limit (ps)
===============================  ============  ============  ===========
Mean at the registers            179.3         111.7
Smallest insertion delay         168.4         105.7
Largest insertion delay          190.8         120.5         350
Skew                             22.3          14.8          80
Macro pins after lane registers  +6.8          +0.2
===============================  ============  ============  ===========

The arrival at the stream port registers against release 1.4's is given below (late, with sign-off's 5%
derate, hand-off parasitics, ``make repair-port-clock``). The ``s_axis_tready`` register comes 12.7 ps
later at SS, beyond the 10 ps within which a top need not rebalance, and every other group moves by less
than 10 ps. A top that takes release 1.7 in place of release 1.4 rebalances the receive parser's ready
input to this figure, which the hand-off constraints and timing models also carry.

=====================================  ============  ============  ============  ============
Port registers (late arrival, mean)    1.4, SS       1.7, SS       1.4, FF       1.7, FF
=====================================  ============  ============  ============  ============
Chunk input (536 registers)            188.9 ps      192.7 ps      117.6 ps      118.9 ps
``s_axis_tready`` (1 register)         191.9 ps      204.6 ps      121.7 ps      127.9 ps
Result output (280 registers)          186.4 ps      190.5 ps      115.6 ps      118.9 ps
``m_axis_tready`` (7 registers)        194.7 ps      195.6 ps      123.0 ps      124.3 ps
=====================================  ============  ============  ============  ============

The hand-off constraints count the port delays from the register nearest the mean arrival, whose
figures are listed below.

==========================  ========  ========  ========
Figure                      SS (ps)   TT (ps)   FF (ps)
==========================  ========  ========  ========
Mean arrival, ``clk``       179.3     135.3     111.7
Reference register, early   163.4     123.9     103.0
Reference register, late    195.1     146.7     120.5
Mean arrival, ``ring_clk``  98.7      74.6      61.6
==========================  ========  ========  ========

14.2 Timing, power and scan
---------------------------

The worst setup slack inside the block is +21.7 ps at SS for the 900 MHz part and +160.7 ps for the
800 MHz part, and the worst hold slack +9.4 ps at FF, under the 10 ps that the repair keeps in hand. The
power at the workload is 33.74 mW at 900 MHz and 30.61 mW at 800 MHz (estimates), and the static drop
0.37% and 0.40% on VDD and VSS. The timing models agree with the flat netlist within 0.6 ps on every port
group. The scan chains keep release 1.4's ports and lengths (869, 869, 869 and five of 868 flops on
``clk``, 117 on ``ring_clk``), with chains 0 to 2 and 8 inverted.



15 Release 1.8, input unit repair of the derivative
===================================================

Release 1.8 is release 1.6's ``otter_cre_s32``, STATUS.peak included, with the input unit repair of
section 14, laid out again with release 1.5's flow and settings and signed off in run r26. At the ports and
in the registers nothing else changes, and CONFIG reads 0x2020 as in release 1.6. The abstract is byte for
byte release 1.5's, the south pins included, so a top that places release 1.5 or 1.6 takes release 1.8 in
the same place. The views are in ``build/repair32/final/`` and ``build/repair32/handoff/``. The peak logic
is now synthesized, so all 32 ``clk`` and 4 ``ring_clk`` spare flops and all 256 spare gates of the
specification, section 12.8, are unused again.

15.1 Clock latency
------------------

The tree is new. The arrival at the port registers stays within 7.4 ps of release 1.5's at SS and 5.1 ps
at FF for every group (``make repair32-port-clock``), so a top balanced to section 12.3 stays balanced.
The figures below come from the clock reports and the port arrival with the hand-off parasitics (router
extraction).

======================================  ============  ============  ===========
Figure                                  SS (ps)       FF (ps)       Limit (ps)
======================================  ============  ============  ===========
Mean at the registers                   176.8         110.4
Largest insertion delay                 186.5         117.8         350
Skew                                    31.2          26.8          80
Macro pins after lane registers         +2.6          -3.2
Chunk input registers, late, mean       193.6         120.4
``s_axis_tready`` register, late        199.1         126.0
Result output registers, late, mean     192.8         119.9
``m_axis_tready`` registers, late mean  198.0         123.0
Reference register, early and late      161.8, 191.7  101.8, 119.0
Mean arrival, ``ring_clk``              94.8          59.5
======================================  ============  ============  ===========

15.2 Timing, power and scan
---------------------------

The worst setup slack inside the block is +72.4 ps at SS and the worst hold slack +9.3 ps at FF, under the
10 ps that the repair keeps in hand. The power at the workload is 30.07 mW (estimate), and the static drop
0.58% on both rails. The timing models agree with the flat netlist within 0.6 ps on every port group. The
nine scan chains keep their ports, but their lengths are new, and three ``clk`` chains now have an even
number of flops, so their outputs are true, as listed below.

=======  ============  ===============  ================  ==========================  ==========
Chains   Clock         In               Out               Flops                       Output
=======  ============  ===============  ================  ==========================  ==========
0, 2, 3  ``clk``       ``scan_in[k]``   ``scan_out[k]``   706, 706, 712               True
1, 4 to  ``clk``       ``scan_in[k]``   ``scan_out[k]``   713, 707, 713, 707, 709     Inverted
7
8        ``ring_clk``  ``scan_in[8]``   ``scan_out[8]``   121                         Inverted
=======  ============  ===============  ================  ==========================  ==========
