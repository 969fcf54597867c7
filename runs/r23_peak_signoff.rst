===========================================
r23 Release 1.6 sign-off: STATUS.peak, ECO
===========================================

Release 1.6's layout (run r22, commit f1023d4) was signed off with ``signoff/otter_cre_s32_peak.toml``,
which includes the derivative's locked limits, first with ``--record`` at f1023d4 (record committed at
078343e) and then with ``--release`` at 078343e. The project's own checks ran on the same files
(``make peak-signoff``, ``make peak-handoff``). This record gives the results against release 1.5 (run
r21).

Sign-off
========

The run with ``--record``:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 824 s
   figures: bench_chunk_interval_cycles=4 bench_input_stall_cycles=0 synth_cells=23051 die_area_um2=10750
   core_area_um2=9872.4 cell_area_um2=4293.7 wire_length_um=1.6528e+05 power_mw=29.94 period_ns=1.25
   setup_slack_ns=0.0323 hold_slack_ns=0.005435 timed_endpoints=24666 exceptions=15
   excepted_endpoints=588 max_delays_ns=11.25
   SIGNOFF PASS otter_cre_s32_peak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run with ``--release`` (commit 078343e) compared the record and applied the release bars:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_s32_peak: 30 passed; not applicable: antenna, rebuilt, levels, faults

The results are listed below against release 1.5.

=========================================  ==========================  ==========================
Item                                       Release 1.6 (r23)           Release 1.5 (r21)
=========================================  ==========================  ==========================
Cells added, removed, moved, resized       0, 0, 0, 0                  not applicable
Nets rerouted (sign-off's count)           125 (goal 132)              not applicable
Layers V5 to V9, M6 to M9, base layers     0 changes                   not applicable
Setup slack, func, SS                      +32.3 ps                    +32.3 ps
Hold slack, SS and FF, both modes          +5.4 ps (FF)                +5.4 ps
Scan shift, setup                          +4,415 ps                   +4,415 ps
Clock insertion delay, SS / FF             192.3 / 121.0 ps            192.3 / 121.0 ps
Clock skew, SS / FF (router extraction)    36.4 / 28.2 ps              36.6 / 28.2 ps
Static drop, VDD / VSS                     0.58% / 0.58%               0.58% / 0.58%
Power at the workload (estimate)           29.94 mW (goal 30.5)        30.13 mW
Synthesized cells (patched RTL)            23,051                      22,935
Coverage, lines / branches                 99.5% / 99.3%               99.5% / 99.3%
Mutants caught, all / control              29 of 30, 20 of 20          29 of 30, 20 of 20
=========================================  ==========================  ==========================

The worst setup and hold paths are release 1.5's (a lane adder's alignment, and the ring chain's scan input
at FF with a minimum input delay of 0), which the change does not touch. The surviving mutant is again
release 1.0's mutant 28 (``cre_send.sv:295``); its proof ran on release 1.6's copy (below).

New paths
=========

The patch's endpoints with sign-off's own parasitics of the release run (``make peak-timing-signoff``):

.. code-block:: text

   ss  setup WNS    23.1 ps  hold WNS    24.4 ps
   ff  setup WNS   430.5 ps  hold WNS     5.9 ps
   endpoint spare_12_flop_0/D                        setup SS   473.8 ps  hold SS   111.9 ps  hold FF    51.4 ps
   endpoint spare_08_flop_0/D                        setup SS   427.0 ps  hold SS   186.0 ps  hold FF    85.0 ps
   endpoint spare_04_flop_0/D                        setup SS   457.5 ps  hold SS   113.8 ps  hold FF    53.3 ps
   endpoint u_regs.response_data_q[10]$_DFF_P_/D     setup SS   295.5 ps  hold SS   195.5 ps  hold FF    91.7 ps

The flow's timer reads the design's worst paths a few ps apart from sign-off's (+23.1 against +32.3 ps at
SS). The worst new setup path is the loop into bit 3's flop (+427.0 ps) and the read path into response
bit 10 (+295.5 ps), and the worst new hold path is the core reset into bit 0's flop (+51.4 ps at FF).

The hold of every new path is above the flow's 10 ps margin, so no spare buffer was taken for hold.

Power
=====

Sign-off's figure fell by 0.19 mW from release 1.5's while the patch adds cells. The per-instance report
gives the cause: the workload run of release 1.6's bench ends with a read of STATUS that checks the peak,
which adds 104 idle ``clk`` cycles (4,194 against 4,090), and the activity is averaged over the longer run.
Every group falls by about that share (macros 0.13 mW, sequential 0.03 mW, combinational 0.02 mW, clock
0.01 mW), while the 91 spare cells taken add 0.3 uW. Over release 1.5's window the part would draw about
release 1.5's 30.13 mW, under the goal of 30.5 mW. The figure remains an estimate on the typical-only
macro model.

Own checks
==========

The project's own checks on the same layout are listed below.

==========================================  ===========================================================
Check                                       Result
==========================================  ===========================================================
Equivalence, patched synthesis and final    Both EQUIVALENT; the final netlist's copy names the six
netlist against the patched RTL             spare flops by ``s32/peak_flops.map`` (``make peak-lec``)
Map of spare flops                          The stage's map equals ``s32/peak_flops.map``. A map with
                                            bits 4 and 5 swapped fails the comparison, and the proof
                                            through it ends without an answer (exit 2) and fails; a map
                                            naming a flop that is not there stops the renaming
Scan shift, final netlist                   9 chains of 5,787 flops, 0 mismatches; the six flops shift
                                            as before and now load the peak in function
Four-state runs, synthesized and final      Passed, 195 clock gates, 0 unknown enables
Bound checks with every RTL run             14 runs passed, each with ``peak check: N cycles, 0 faults``
(``make peak-clock-check``)                 and the macro clock check
Bench on the final netlist                  14 runs passed, the ring run's peak cases, the echo of a
(``make peak-clock-check-netlist``)         write to STATUS with a nonzero peak (E1) and CONFIG 0x2020
                                            (E5) among them
Mutant 28 proof on the copy                 Proof by induction passed in 137 s; the check input (beat 0,
(``make peak-mutant28``)                    quarter 0) rejected
Adder faults of the distance case           256 of 256 stuck-at faults of ``a1_big[15:0]`` reached
(``make peak-adder-faults``)
Layout targets                              Passed (aspect 1.00, start 54.3%, SLVT 3.0%)
Hand-off views (``make peak-handoff``)      Passed; the abstract equals release 1.5's byte for byte
==========================================  ===========================================================

Release 1.5's mutant 25 and residue faults
==========================================

``make s32-mutant28`` makes the derivative's copy and runs the send path proof of run r08 on it, with the
copy's RTL, the write enable at line 295 and ``SLOTS`` at 32, then the same fault in quarter 0 of beat 0,
which the proof must reject: the proof passed in 108 s and the check input failed in its base case (137 s
in all). ``make peak-mutant28`` does the same on release 1.6's copy, whose send path is release 1.5's. The
target fails when the line is wrong (1 line differs, not 2) and when the check input passes.

The four stuck-at-0 faults of the adders' larger operand that release 1.5's residue chunks leave (bit 0 of
lanes 1, 3 and 7, bit 1 of lane 6) show only where the second element is positive, exactly 16 binades below
the first and has an odd fraction, about 1 column in 36; with 32 residue columns a lane misses bit 0 with a
probability of 0.41. Release 1.6's generator draws each lane's columns again until their results keep
every bit of the partial's lower half once at 0 and once at 1 (21 draws for seed 4004); only
``distance.in.hex`` and ``distance.out.hex`` change. ``scripts/adder_faults.py`` runs the model with the
RTL adder's arithmetic in one faulty lane and counts a fault reached when an output beat changes:

==================================================  ===============  ===============
Count, ``a1_big[15:0]`` in eight lanes              Release 1.5      Release 1.6
==================================================  ===============  ===============
Model, whole distance case                          252 of 256       256 of 256
Bench, ``+test=distance`` with the fault forced     252 of 256       256 of 256
==================================================  ===============  ===============

The bench row was made with the fault forced into a scratch copy of the RTL, not by a make target.
Release 1.5's vectors stay as released, since its patch is locked.

DRC windows
===========

Each sign-off run's DRC judges 36 of the die's 121 windows. ``scripts/drc_windows.py --changed`` counts
48 windows that hold a change of the ECO, 21 of them in the release run's draw. Extra draws (``signoff run
signoff/otter_cre_s32_peak.toml --only drc --seed N``) ran for seeds 2 to 15, two at a time at ``-j 3``
(305 to 591 s each), and every one passed its DRC item:

.. code-block:: text

   union: 103 of 121 windows
   changed: 48 windows hold a change, 45 of them checked
   changed and not checked: 2,3 2,7 3,7

Windows 2,3 and 2,7 lie over the west macro column, which no draw of release 1.5 reached either (run
r21), and 3,7 lies beside its upper macro. They are not checked.

Mutants of another draw
=======================

A review draw of the mutants (``--only mutants --seed 2``) caught 26 of 30 and 19 of 20. None of its
survivors lies in the peak logic or the register file: they are in row issue (a valid term of ``busy``,
and a first-chunk term of ``issue_read``), the register file's ring reset synchronizer, a count-valid term
of a lane adder's normalizer, and the ring node's state after a response while the core is inactive.
They are release 1.0's logic and bench, and are listed, not addressed, here.

Not done here
=============

The workload's power is not comparable with release 1.5's figure (see Power). The bench row of the adder
faults is a scratch experiment. Windows of the DRC deck left unchecked are listed above.
