=================
Otter-CRE run log
=================

Each row below is one run of the flow that decided something. The record of each
run is in the file named in its first column. Slack figures are at the SS corner
in the func mode, with 40 ps setup uncertainty and 5% derates, unless the record
says otherwise. Ideal clocks are used before the clock tree stage.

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
