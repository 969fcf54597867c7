==========================================================
r24 Release 1.6: a second mutant draw, and a clean rebuild
==========================================================

Run r23 listed five survivors of a second draw of sign-off's mutants on release 1.6 (``--seed 2``),
none in the peak logic. This run answers them with three directed cases in the bench, one proof and one
bound check, signs release 1.6 off again with the longer bench, and rebuilds all seven releases from a
clean clone. The RTL, the layouts and the record are unchanged: the final DEF and GDS of release 1.6 are
still 806525129039 and 0693f7463140 (first 12 hex digits of SHA-256).

Survivors of the second draw
============================

The five survivors of ``signoff run signoff/otter_cre_s32_peak.toml --only mutants --seed 2`` and their
answers are listed below. The bench cases are part of release 1.6's patch (commits 25d2dc1 and
6c9e7bc), the proof is ``make peak-busy-proof`` (54b3136) and the bound check runs with
``make peak-clock-check`` and ``make peak-clock-check-netlist``.

=====  ============================================  ===================================================
No.    Mutant                                        Answer
=====  ============================================  ===================================================
14     ``u_regs.u_ring_reset_sync.sync_q`` stuck at  Bench, ``+test=ring_reset``: an ABORT write held in
       1, so ``ring_rst_n`` no longer holds the      the core for an owed BF16 second beat is cut by
       core end of the handshake in reset            ``ring_rst_n``. A CONFIG read after the release
                                                     must wait while the abort is pending and then read
                                                     0x2020 with status 0 (interface sections 4.3 and
                                                     8). The mutant answers with the ABORT write's echo
                                                     (000f).
16     ``count_valid[183]`` of lane 3's normalizer   Bench, ``+test=e5m2_saturate``: four sums of three
       stuck at 1 (leading-zero count)               contributions that cancel to a leading one at bit
                                                     3 or 2 of the adder's sum, in every element of
                                                     every lane (1 + 2^-23 - 1 and -2^-24 + 1 - 1 in
                                                     BF16, 128 + 2^-16 - 128 and -128 + 2^-16 + 128 in
                                                     E5M2). The mutant reads 3440 for 3400.
20     The ring node's next state after PENDING      Bench, ``+test=core_reset``: the release of
       with the core inactive is WAIT_ACK, which     ``rst_n`` is swept over a write, one ring cycle a
       hangs if the core leaves reset in that cycle  step over 10 steps. Every write must be answered,
                                                     with status 1 and no effect or with status 0 and
                                                     its effect, and both outcomes must occur (4 and 6
                                                     do). The mutant gives no response at step 4.
1      ``a2_valid_q`` stuck at 0 in row issue's      Proof. Each beat issues its rows in runs of two or
       ``busy``                                      four cycles, so A2 valid implies A1 or A3 valid.
                                                     Induction of depth 8 over the input, the slot
                                                     table and row issue with the mutant beside it on
                                                     the same inputs proves every row issue output
                                                     equal from reset (3 s). The check input, the A3
                                                     term held at 0, is rejected with a trace from
                                                     reset at step 11.
93     ``~chunk_first`` stuck at 1 in row issue's    Bound check ``tb/bank_read_check.sv`` on the
       ``issue_read``: a first contribution also     register files' pins: in a window in which every
       reads its bank, and the lane ignores the      accepted chunk is a first contribution whose slot
       data                                          stays open, no read enable may rise (specification
                                                     sections 3.4 and 13.7). 8 of the 14 runs fail on
                                                     the mutant. Sign-off's bench refuses bound modules,
                                                     so sign-off's draw still counts it as a survivor.
=====  ============================================  ===================================================

Each new check was seen failing on its mutant, either in the draw or on a scratch copy of the RTL that was
not committed. The proof ends with a failure when it is undecided (seen at depth 3). The mutants runs with
the final bench (6c9e7bc) are given below.

===========================================  =====================  =====================
Draw                                         Before (078343e)       After (6c9e7bc)
===========================================  =====================  =====================
Default, all / control                       29 of 30, 20 of 20     29 of 30, 20 of 20
``--seed 2``, all / control                  26 of 30, 19 of 20     29 of 30, 19 of 20
===========================================  =====================  =====================

The two that sign-off's draw still counts are survivor 1, proved equal, and survivor 93, which the bound
check catches outside sign-off. Coverage stayed at 99.5% of lines and 99.3% of branches. The twelve bench
runs take 2.7 s together. The bound check printed, in the full_table run on the RTL and the final netlist:

.. code-block:: text

   bank read check: 8 macros, 1 windows of 131 cycles, 32 first contributions, 0 reads in windows

Sign-off with the longer bench
==============================

``make peak-signoff`` on the sources of commit 25d2dc1 (the three bench cases) gave SIGNOFF PASS with 30
checks passed, the record's 17 items included, and the layout was not built again. Its own checks ran
after the bank read check had joined (6c9e7bc): the clock checks passed 14 runs on the RTL and 14 on the
final netlist, each with the bank read line, mutant 28's proof, the busy term proof and the adder faults
(256 of 256) passed. The clean clone below signed off the final sources again.

DRC windows
===========

Two more DRC draws of release 1.6 (``--only drc --seed 16`` and ``--seed 17``, 887 s and 962 s at
``-j 3``) passed without violation. Seed 16 checked window 3,7, so 46 of the 48 windows that the ECO
changed have been checked. Windows 2,3 and 2,7 over the west macro column remain unchecked. The union
with seeds 2 to 15 was not counted again, since those runs' folders were not kept.

Make rules
==========

From a clean checkout, ``make peak-layout`` (and every target of release 1.6 that needs the layout)
stopped with no rule for release 1.5's final database, and ``make counters-layout`` likewise for release
1.2's, unless ``make signoff`` had built them first. Both now make the base release's final layout when it
is absent (commit d64a370). The layout stages themselves are unchanged.

Reproduction and CI
===================

``.ci/run`` in a fresh clone of 6c9e7bc with an empty home passed 27 steps with 0 failed in 27 min 22 s,
on a machine that also ran the clean clone below at ``-j 12``. A fresh clone of ac023b6 had passed the
same 27 steps in 17 min 0 s beside one other run.

A clean clone of 6c9e7bc ran ``make signoff SIGNOFF_J=12`` for all seven releases in 175 min. All nine
sign-off runs gave SIGNOFF PASS, the own checks passed, and every final DEF and GDS equals section 1 of
Otter-CRE releases, release 1.6's among them:

.. code-block:: text

   806525129039 build/peak/final/otter_cre_s32.def
   0693f7463140 build/peak/final/otter_cre_s32.gds
   SIGNOFF PASS otter_cre_s32_peak: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable there, since a clone has no locked limits beside it. The second ``make
signoff`` started at once in the same clone. In 70 min it signed off releases 1.0 to 1.3 again (five
sign-off runs, both parts of 1.3, each SIGNOFF PASS) and was stopped for time in release 1.4's first run.
Of the 17,808 files under ``build/`` after the first pass, none outside the sign-off runs' own folders was
written again or added: the 9,353 files with a new date all lie in ``build/signoff/``, which each run
empties and fills.

A later clean clone of 969907a, whose changes after 6c9e7bc touch documents only, ran both passes to their
end with ``SIGNOFF_J=12``. The first ``make signoff`` took 106 min: nine SIGNOFF PASS, the own checks
passed, and all fourteen final DEF and GDS files equal section 1 of Otter-CRE releases. The second ``make
signoff`` took 87 min and gave the nine SIGNOFF PASS again. The 17,808 files under ``build/`` were the
same before and after it: none was added or removed, and the 16,004 with a new date all lie in
``build/signoff/``, so no netlist, layout, view or check stamp was made again.

What failed or went unchecked
=============================

- The clean clone of 6c9e7bc had its second ``make signoff`` stopped for time in release 1.4. The clone
  of 969907a, with the same build inputs, ran both passes to their end (see Reproduction and CI).
- Survivor 93 stays a survivor of sign-off's own draw, since the bank read check is a bound module that
  sign-off's bench refuses. It checks only the first-contribution half of the rule: forwarded rows, and
  the rule that an issued row claims its bank group without a read, are not checked. Outside the
  full_table run its windows close at the second chunk of a case and hold 0 to 8 first contributions.
- The release sweep lands on the node's critical cycle because the bench's clocks are 8 to 1. The check
  that both outcomes occur would fail if the sweep drifted off it.
- The cancelling sums reach the bottom of the leading-zero count (bits 3 and 2) only. Its higher nodes
  rest on the earlier vectors.
- A write that meets a pending abort is not tested, only a read.
- The busy term proof shows row issue's outputs equal with the input and slot table free at their other
  inputs. Because only ``busy`` differs, this covers the whole block, but the proof itself does not
  reach the block's pins.
- The new cases are in release 1.6's bench alone. Releases 1.0 to 1.5 keep their released benches.
