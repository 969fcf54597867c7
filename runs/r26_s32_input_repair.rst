==============================================================
r26 Release 1.8: input unit repair of the derivative, sign-off
==============================================================

Release 1.8 is release 1.6's function, ``otter_cre_s32`` with STATUS.peak, with the input unit repair of
run r25 (Otter-CRE specification, section 14). ``make repair32-final`` copies the sources, applies the
five patches of release 1.6, ``eco/input_repair.patch`` and ``s32/otter_cre_s32_input.patch`` (the four
bench cases in the derivative's bench), and lays the copy out with release 1.5's flow and settings
(``s32/s32.tcl``) at 1,250 ps, with the south pins taken from release 1.5's floorplan. The layout was
built from the sources of commit 1fcc26a, and a fresh clone of 40e2bff built the same final DEF
``dc78e1513434...`` and GDS ``0e1cd6eb6810...``. It was signed off with
``signoff/otter_cre_s32_repair.toml``, first with ``--record`` (record committed at 0e6b3ae) and then with
``--release`` at 0e6b3ae.

A first layout, built at c4c2bf2 without a pin reference, passed sign-off with ``--record`` (+42.1 ps
setup, +7.1 ps hold, 30.06 mW), but its hand-off failed: the pin placer had spread the 56 ring, scan and
reset pins of the south edge by the new netlist, so the abstract differed from release 1.5's in 46 pins,
and the tree reached the port registers 8 to 23 ps earlier than release 1.5's. The derivative's flow takes
no pin reference, because release 1.5 was its first layout. Release 1.8 now names release 1.5's
floorplan as the reference, as the 900 MHz layouts name release 1.0's, and the second layout below has
release 1.5's abstract and port arrival within 10 ps.

The peak register and its read term, which release 1.6 built from spare cells as a metal-only change, are
now synthesized with the rest, so the 32 ``clk`` and 4 ``ring_clk`` spare flops and the 256 spare gates of
release 1.5's plan are all unused again. The four bench cases fail on release 1.6's sources with the same
messages as on release 1.4's and pass on release 1.8's (``make repair32-faults``).

Sign-off
========

The run with ``--record``:

.. code-block:: text

   figures: bench_chunk_interval_cycles=4 bench_input_stall_cycles=0 synth_cells=22949 die_area_um2=10750
   core_area_um2=9872.4 cell_area_um2=4293.5 wire_length_um=1.6508e+05 power_mw=30.073 period_ns=1.25
   setup_slack_ns=0.072425 hold_slack_ns=0.009342 timed_endpoints=24680 exceptions=15
   excepted_endpoints=588 max_delays_ns=11.25
   SIGNOFF PASS otter_cre_s32_repair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run with ``--release`` at 0e6b3ae compared the record and applied the release bars:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre_s32_repair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The results are listed below against release 1.6.

=========================================  ==========================  ==========================
Item                                       Release 1.8 (r26)           Release 1.6 (r23)
=========================================  ==========================  ==========================
Setup slack, func, SS                      +72.4 ps                    +32.3 ps
Hold slack, FF, both modes                 +9.3 ps                     +5.4 ps
Scan shift, setup                          +4,449 ps                   +4,415 ps
Clock insertion delay, SS / FF             186.5 / 117.8 ps            192.3 / 121.0 ps
Clock skew, SS / FF (router extraction)    31.2 / 26.8 ps              36.4 / 28.2 ps
Static drop, VDD / VSS                     0.58% / 0.58%               0.58% / 0.58%
Power at the workload (estimate)           30.07 mW (goal 30.5)        29.94 mW
Synthesized cells (sign-off)               22,949                      23,051 (ECO gates counted)
Cell area (sign-off)                       4,293.5 um2                 4,293.7 um2
Final utilization                          63.1%                       63.1%
SLVT share (layout target check)           5.2% (1,380 of 26,693)      3.0%
Hold buffers (``make repair32-hold``)      1,639 (at most 1,830)       1,625
Coverage, lines / branches                 99.5% / 99.3%               99.5% / 99.3%
Mutants caught, all / control              29 of 30, 20 of 20          29 of 30, 20 of 20
=========================================  ==========================  ==========================

The worst setup path is a lane adder's alignment at SS (``g_lane[2].u_lane.u_add.a1_small[0]`` to
``a2_count[0]``). The worst hold path is a scan connection at FF (``u_row_issue.ra_row_q[7]`` to
``u_slot_table.chunk_slot[0]/SI``), +9.3 ps, under the 10 ps that the repair keeps in hand. The surviving mutant is release 1.0's mutant 28, survivor 25 of this
draw at ``cre_send.sv:295``, whose proof ran on the copy; 14 further mutants on a RAM's idle pins or on
scan were set aside by sign-off's own rule and redrawn.

Own checks
==========

The project's own checks on the same layout (``make repair32-checks repair32-hold repair32-clock-check
repair32-clock-check-netlist repair32-mutant28 repair32-busy-proof repair32-adder-faults
repair32-faults``) are listed below.

==========================================  ===========================================================
Check                                       Result
==========================================  ===========================================================
Equivalence, synthesized, placed and final  EQUIVALENT, each against the repaired RTL
netlists
Scan shift, final netlist                   9 chains of 5,794 flops, 0 mismatches
Four-state runs, RTL, synthesized, placed   Passed, every clock gate enable known after reset
Layout targets and floorplan check          Passed (aspect 1.00, start 54.3%, SLVT 5.2%); 57 of 57
                                            ring, scan, clock and reset pins on the south edge
Clock report, router extraction             SS registers mean 176.8 ps, 167.1 to 186.5 ps, skew 31.2 ps;
                                            FF mean 110.4 ps, 102.1 to 117.8 ps, skew 26.8 ps
Hold buffers                                1,639, at most 1,830
Macro clock, peak and bank read checks      14 runs passed on the RTL and 14 on the final netlist, each
                                            with its required summary lines
Mutant 28 proof on the copy                 Passed; the check input (beat 0, quarter 0) rejected
Busy term proof on the copy                 Passed by induction; the check input ``a3_valid`` rejected
Adder faults of the distance case           256 of 256 stuck-at faults of ``a1_big[15:0]`` reached
Input faults (``make repair32-faults``)     Four cases fail on release 1.6's sources, pass on 1.8's
Hand-off views (``make repair32-handoff``)  Passed: constraints within 1 ps, timing models within 0.6 ps
                                            of the flat netlist, abstract equal to release 1.5's
Port clock arrival against release 1.5      Within 7.4 ps at SS and 5.1 ps at FF on every group (bound
(``make repair32-port-clock``)              10 ps)
==========================================  ===========================================================

What failed or went unchecked
=============================

- The bench's weaknesses of run r25 apply here as well: the count-write sweep's placement from a
  measured landing, the held-hit case's one step to each side, and the ready check that is off while an
  abort may be pending.
- A first full sign-off run, before the bench cases were added, passed every check but the record, which
  did not exist yet. The first layout's sign-off and own checks are superseded by the second layout's.
- The mutant 28, busy term, adder fault and input fault checks depend on the sources alone and were not
  run again on the second layout.
- CONFIG reads 0x2020 as in release 1.6.
- DRC ran on the default draw and seeds 2 to 5 (``--only drc --seed N``) of the second layout, all
  without violation, which together checked 87 of the 121 windows.
