=================
Otter-CRE run log
=================

Each row below is one run of the flow that decided something. The record of each
run is in the file named in its first column. Slack figures are at the SS corner
in the func mode, with 40 ps setup uncertainty and 5% derates, unless the record
says otherwise. Ideal clocks are used before the clock tree stage. Runs r12 and
r13 are of the 900 MHz grade, at a period of 1,111 ps, and every earlier run is at
1,250 ps. Runs r14 and r15 are of release 1.3, whose one layout is timed at
1,111 ps, and r15 also gives its 800 MHz figures. Runs r16 and r17 are of release
1.4, laid out at 1,111 ps, and r17 also gives its 800 MHz figures. Runs r18 to
r21 are of release 1.5, the 32-slot derivative ``otter_cre_s32``, at 1,250 ps, and runs r22 to r24 of
release 1.6, its metal-only ECO. Run r25 is of release 1.7, laid out at 1,111 ps with its 800 MHz figures,
and run r26 of release 1.8 at 1,250 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std cell area (um2)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 38bde14
     - synthesis
     - -444 (estimate, unbuffered)
     - -124,156
     - not run
     - not run
     - not run
     - 4,312
   * - `r02 <r02_trial_placement.rst>`_
     - 2f315ac
     - detailed placement
     - 0 (worst +74)
     - 0
     - not run
     - not run
     - not run
     - 4,969
   * - `r03 <r03_first_route.rst>`_
     - 4862d93
     - sign-off (FAIL: ir, record)
     - +18.4
     - 0
     - +1.2
     - 0
     - 0
     - 5,539
   * - `r04 <r04_power_grid.rst>`_
     - 8b9c0ef
     - power and ir (PASS)
     - not rerun
     - not rerun
     - not rerun
     - 0
     - 0
     - not rerun
   * - `r05 <r05_signoff_pass.rst>`_
     - 8b9c0ef
     - sign-off (PASS)
     - +35.6
     - 0
     - +11.1
     - 0
     - 0
     - 5,572
   * - `r06 <r06_frozen_outline.rst>`_
     - f31686d
     - detailed placement to GDS (rebuild, same files as r05)
     - not rerun
     - not rerun
     - not rerun
     - 0
     - not rerun
     - 5,572
   * - `r07 <r07_timer_correlation.rst>`_
     - 9debc46
     - sign-off by groups (PASS)
     - +33.4
     - 0
     - +9.2
     - 0
     - 0
     - not recorded
   * - `r08 <r08_mutant_28.rst>`_
     - 364fcfa
     - formal model of the send path
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r09 <r09_handoff_views.rst>`_
     - bf3cf56
     - hand-off views of the r05 layout
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
   * - `r10 <r10_closing_signoff.rst>`_
     - 1d0d7ba
     - sign-off (PASS, with the die-area goal)
     - +33.4
     - 0
     - +9.2
     - 0
     - 0
     - 5,529
   * - `r11 <r11_e5m2_saturation_eco.rst>`_
     - 04a2593 (ECO), 9024947 (sign-off)
     - release 1.1 ECO, sign-off (PASS, with the frozen check, goals and release bars)
     - +33.2
     - 0
     - +9.2
     - 0
     - 0
     - 5,543
   * - `r12 <r12_speed_grade_900.rst>`_
     - e2865fa (first placement), bc41720 (trial sign-off), ff04320 (spares)
     - 900 MHz grade: placement, routing, trial sign-off (PASS but record), spares sign-off (PASS)
     - +73.6 (placed, ideal clocks), +59.8 and +68.8 (sign-off)
     - 0
     - +8.9, +9.0
     - 0
     - 0
     - 5,511, 5,547
   * - `r13 <r13_grade_signoff.rst>`_
     - 5f63264
     - release 1.2 sign-off (PASS with record and release bars), hand-off
     - +40.1
     - 0
     - +8.7
     - 0
     - 0
     - 5,570
   * - `r14 <r14_counters_eco.rst>`_
     - cad1384 to 7a49eb6
     - release 1.3 metal-only ECO, six runs (router's extraction)
     - +30.4
     - 0
     - +8.9
     - 0
     - 0
     - 5,570
   * - `r15 <r15_counters_signoff.rst>`_
     - e38ed4f
     - release 1.3 sign-off of both parts (PASS with record and release bars), hand-off
     - +40.1
     - 0
     - +8.7
     - 0
     - 0
     - 5,570
   * - `r16 <r16_power_trial.rst>`_
     - 30156f6 to dfe861f
     - release 1.4 trials, five layouts to the final database; hold buffers of release 1.2 by cause
     - +47.8 (router's extraction)
     - 0
     - +8.9
     - 0
     - 0
     - 5,329
   * - `r17 <r17_power_signoff.rst>`_
     - dfe861f layout, f2513c4 sign-off
     - release 1.4 sign-off of both parts (PASS with record and release bars), hand-off
     - +54.3
     - 0
     - +8.3
     - 0
     - 0
     - 5,329
   * - `r18 <r18_s32_trial_synthesis.rst>`_
     - e2863df
     - synthesis of the derivative, outline
     - 0 (estimate, met with 0 ps)
     - 0
     - not run
     - not run
     - not run
     - 3,481
   * - `r19 <r19_s32_trial_placement.rst>`_
     - e2863df, trial settings
     - detailed placement of two outlines
     - 0 (worst +90.4 square, +44.3 wide)
     - 0
     - not run
     - not run
     - not run
     - 4,163 (square)
   * - `r20 <r20_s32_layout.rst>`_
     - e2863df
     - final layout (flow's timer)
     - +14.9
     - 0
     - +7.7
     - 3 (global route), 0 left
     - 0
     - 4,294
   * - `r21 <r21_s32_signoff.rst>`_
     - e2863df layout, 353762c and 22dea85 sign-off, 92ed272 release
     - release 1.5 sign-off (PASS with record and release bars), hand-off
     - +32.3
     - 0
     - +5.4
     - 0
     - 0
     - 4,294
   * - `r22 <r22_peak_eco.rst>`_
     - f1023d4
     - metal-only ECO on release 1.5's layout (router extraction)
     - +14.9 (new paths +252.8)
     - 0
     - +7.1 (new paths +53.3)
     - 0
     - 0
     - 4,294
   * - `r23 <r23_peak_signoff.rst>`_
     - f1023d4 layout and record, 078343e release
     - release 1.6 sign-off (PASS with record and release bars), hand-off
     - +32.3
     - 0
     - +5.4
     - 0
     - 0
     - 4,294
   * - `r24 <r24_peak_mutants.rst>`_
     - 6c9e7bc
     - release 1.6 bench, proof and bound check for a second mutant draw, clean rebuild of seven releases
     - +32.3
     - 0
     - +5.4
     - 0
     - 0
     - 4,294
   * - `r25 <r25_input_repair.rst>`_
     - c4c2bf2 layout, 7607fb4 record and release
     - release 1.7 input repair, layout and sign-off of both parts (PASS with record and release bars)
     - +21.7
     - 0
     - +9.4
     - 0
     - 0
     - 5,275
   * - `r26 <r26_s32_input_repair.rst>`_
     - 1fcc26a layout, 0e6b3ae record and release
     - release 1.8 input repair of the derivative, layout and sign-off (PASS with record and release bars)
     - +72.4
     - 0
     - +9.3
     - 0
     - 0
     - 4,294
