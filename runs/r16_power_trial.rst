=================================================================
r16 Release 1.4 trial: gated macro clocks and hold buffers by cause
=================================================================

Release 1.4 lays out release 1.3's function again, with a clock gate on each macro clock pin, at the
900 MHz grade's constraints (Otter-CRE specification, section 9.7). make copies the sources into
``build/power/src``, applies the two released patches and ``eco/macro_clock_gates.patch``, synthesizes the
copy at 1,111 ps and runs the layout stages with ``grade/power.tcl``. This record gives the count of
release 1.2's hold buffers by class and cause, which was made before any change, and the five trial
layouts that fixed the settings. Every layout below ran from synthesis to the final database in about a
minute (four threads, eight in detailed routing).

Hold buffers of release 1.2
===========================

``scripts/hold_buffers.tcl`` finds the hold buffers of a database by query: the cells that the repair
names ``hold<N>``, each checked to be a one-input buffer. It walks each chain forward to its loads and
back to its launching cell, and times both ends at FF with the hand-off parasitics. A chain is a scan
connection when it ends at a scan flop's SI pin, data into a macro when it ends at a macro input, and
other data otherwise. It was seen to fail on a database without hold buffers, on a wrong master pattern
and on a load that it cannot classify.

Release 1.2's final database holds 5,071 hold buffers (3,848 BUFx2 and 1,222 BUFx4 of RVT, one BUFx2 of
SLVT), the same as release 1.3's. The figure of 4,718 (4,174 after the tree, 544 after routing) quoted in
the plan came from run r12's first 900 MHz layout. Run r13 laid the grade out again with release 1.0's
south pins, which gave 4,442 after the tree and 5,071 after routing, and that is the signed-off database.
The count by class and cause is given below.

=============================================  ======  ======  ======
Cause (launch against capture clock)           Macro   Scan    Data
=============================================  ======  ======  ======
Same clock leaf                                0       0       0
Other leaf behind the same clock gate          0       6       0
Other leaf, both ungated                       41      10      0
Behind different clock gates                   0       2,824   36
Ungated against gated                          1,150   122     10
Launched at a port                             0       18      854
Buffers                                        1,191   2,980   900
Repaired endpoints                             526     2,884   394
Mean and largest skew at FF (ps)               19.0    11.5    14.8
                                               27.5    26.4    24.3
=============================================  ======  ======  ======

Three findings follow from it. No scan connection between flops on one clock leaf has a hold buffer,
although 3,044 of the 7,064 connections are such, so clock to QN against the SI hold is not a cause.
Nearly every scan buffer sits where a chain crosses from one clock gate's branch to another's, because the
chains are stitched by place before the tree. The macros hang on ungated tree nets, while the lane
registers that launch into them are gated, so the macro inputs carry 1,150 buffers for the gate's delay.
The data buffers are mostly on the stream inputs, whose minimum input delay is 0. The repair could only
use BUFx2 and BUFx4, since the dont-use pattern for weak cells also bars the kit's HB delay cells.

Trials
======

The trials are listed below. Each changed one thing for a reason read in the run before it.

=====  ======================================  ======  ========  ========  ===========================
Trial  Change                                  Hold    Setup SS  Hold FF   Finding
                                               cells   (ps)      (ps)
=====  ======================================  ======  ========  ========  ===========================
1      Gates as synthesized (ICGx1), HB1 to    2,266   +30.7     +9.8      Macro pins up to 77 ps
       HB4 of LVT and RVT freed for hold                                   after the registers' mean,
       repair, chains stitched by leaf                                     skew 111.9 ps at SS
2      Gates sized to ICGx4                    1,956   +27.2     +9.5      Sign-off: 5 pins over the
                                                                           slew limit (325 ps, HB1 RVT)
3      LVT delay cells only                    2,620   +34.5     +9.7      The repair took no delay
                                                                           cell, only RVT buffers
4      RVT and LVT delay cells, hold repair    1,830   +47.8     +8.9      Kept
       under a 280 ps slew limit
5      Trial 4 with a buffer ahead of the      1,962   +22.3     +9.2      Registers' mean 21.8 ps
       tree's root                                                         later, too far; dropped
=====  ======================================  ======  ========  ========  ===========================

Setup and hold are the flow's own figures on the router's extraction, with the 40 ps and 10 ps
uncertainties. Hold cells are the cells named ``hold<N>`` in the final DEF.

Trial 1 took the gate that ``cre_clock_gate`` instantiates, ICGx1. Into one macro pin (25 fF) at SS it
took about 160 ps, against the 50 ps set as the gate's delay, so the hookup found no tree net early enough
near several macros and hung them on the root or its first branches. The macro pins came 212 to 285 ps
after the clock entry against the registers' mean of 208 ps. Trial 2 sizes the sixteen gates to ICGx4 as
they are placed, which have the same clock pin capacitance and take about 55 ps. The setting became 60 ps,
and the macro pins then arrived 182 to 211 ps against a mean of 199.7 ps.

Trial 2's sign-off run (slack, clocks, electrical and power only) passed timing and clocks, and failed
slew at SS on five pins, the worst ``hold4976/Y`` at 325.4 ps against 320 ps. Each is an RVT HB1xp67 that
drives write data to the two macros of a lane tile, across it. Trial 3 freed only the LVT delay cells, and
the repair then took none, since an RVT BUFx2 gives more delay for its area. Trial 4 frees both flavours
again and holds the hold repair alone to a 280 ps slew limit, set before the repair and gone with the
constraints in the next stage. Its sign-off run passed electrical with the rest.

Trial 5 answered the stream port registers' clock arrival, which in trial 2 came up to 12.4 ps earlier at
SS than release 1.3's (``scripts/port_clock_arrival.tcl``). A BUFx4 ahead of the tree's root moved the
registers' mean from 199.7 to 221.5 ps, which would have put other port registers more than 10 ps late.
The buffer was dropped, and the integration notes give release 1.4's arrivals instead (record r17).

Enable slack
============

``scripts/gate_enable_slack.tcl`` times the gates' enables of a stage database, with the gates' ideal
latency of -60 ps before the tree and propagated clocks after it. The flow's constraints leave
``scan_en`` free, and the worst path of every stage starts there. The figures of trial 4, whose stages the
final layout is, are listed below.

====================================  ===========================  ===========================
Stage                                 Worst gate enable (ENA)      Worst macro enable (ren_in,
                                                                   wen_in)
====================================  ===========================  ===========================
Placement, ideal clocks               +123.5 ps                    +124.3 ps
First tree, after its repair          +3.0 ps                      +33.7 ps
Global route, after its repair        +56.7 ps                     +59.9 ps
====================================  ===========================  ===========================

The ideal latency took 60 ps off every gate enable at placement, as ``report_checks`` showed (-60.0 ps
of clock network delay at the gate's clock pin). The enables met the first tree, so no gate needed the
earlier registered enable of section 9.7.2.

Power at the workload
=====================

Trial 2's sign-off run gave the first figures at the workload, an estimate on the typical-only macro model.

====================================  =============  =============
Figure (900 MHz part, TT)             Release 1.3    Trial 2
====================================  =============  =============
Total                                 67.23 mW       33.60 mW
Macros                                62.36 mW       29.19 mW
Clock network                         1.98 mW        1.60 mW
Sequential                            1.76 mW        1.76 mW
Combinational                         1.12 mW        1.06 mW
Leakage                               1.12 mW        1.12 mW
====================================  =============  =============

The saving of 33.6 mW is well above the bound of 19.4 mW, because the workload's back-to-back
contributions forward most rows and read far less than half of the cycles.

Not checked here
================

The trials were judged on the flow's figures and on partial sign-off runs. The whole sign-off, the
hand-off views and the hold count by cause of the final layout are in record r17.
