==========================================
r03 First routed layout and whole sign-off
==========================================

The layout of commit 4862d93 (RTL d7db934) was taken through the clock tree,
routing, the ECO stage and the GDS merge with ``make final gds`` in 2 min 34 s,
and ``signoff run signoff/otter_cre.toml -j 8`` then ran every check in 20 min.

Two faults of the placement stages had been found on the way, on a scratch route
of the same netlist, and fixed before this run (commit 006eee7):

- Detailed routing left 1,987 violations, all on M4 at the macro pins. The pins
  lie on the router's M4 tracks only when an unmirrored macro starts 0.128 um past
  a 0.144 um step and a mirrored one on the step. With those origins and 0.152 um
  between the back-to-back columns the route was clean.
- Sign-off found ``rst_n``, ``ring_rst_n`` and ``scan_out[8]`` driving flops with
  no port buffer. Placement now buffers every switching port.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Value
   * - Clock tree
     - 527 buffers; latency 186 to 211 ps, skew 24 ps at the tree stage
   * - Global route
     - no overflow
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - Final utilization
     - 64.8%
   * - SLVT share
     - 5.4% of cells

The sign-off verdict was SIGNOFF FAIL with 27 checks passed. Slack, clocks,
electrical, routing, DRC, LVS, equivalence, the RTL comparison, gate simulation,
crossings, power, coverage and mutants all passed. Two checks failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1046 s
         fail drop/VDD: 4.0006 % (at most 3), 28 mV at g_group[0].g_macro[3].u_sram.u_macro (61.924, 74.304)
         fail drop/VSS: 3.9677 % (at most 3), 27.8 mV at g_group[0].g_macro[3].u_sram.u_macro (61.924, 73.92)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for otter_cre: run once with --record, and commit it

Setup slack was +18.4 ps and hold slack +1.2 ps at the worst corner; power was
59.8 mW. The record failure only says that no figures had been recorded yet.

Diagnosis of the drop: the power analysis gives each macro about 6.9 mW (its
Liberty power plus the 2.5 mW of the specification), so the eight macros draw
56 of the 60 mW. The worst point was in the middle of a macro of the centre
column. The current reached it from M9 straps 21.6 um apart through M8 straps
21.6 um apart, then along M7 straps up to about 10 um long and M6 straps up to
about 10 um long, so the M7 and M6 runs carried several milliamperes each over
long distances. The fix is r04.
