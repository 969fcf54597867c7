==================
r06 Frozen outline
==================

Up to r05 the floorplan stage derived the outline from the netlist on every run:
the cell and macro area over the 54% starting utilization gave a square core,
rounded to the placement grid, with a ring of 2.16 um around it. The outline of
the netlist frozen at d7db934 was therefore only a result of that netlist, and
any later netlist (an ECO, a derivative or another synthesis setting) would have
resized the die without notice.

The die and core boxes are now fixed figures of the floorplan settings (die
0 0 114.48 114.48 um, core 2.16 2.16 112.32 112.32 um), and the floorplan
initialization takes them as they stand. The stage reports the utilization of
cells and macros against the core and warns when it is more than 1 point off the
54% target. It stops when the cells no longer fit, which is taken to be a start
above 58%. The frozen netlist grows from 54.03% at the floorplan to 65.1% in the
final layout (r04), so a netlist that starts above 58% would end above the
placer's 70% target density. The aspect ratio check is kept. The floorplan check
of the placed DEF now also holds the die box and the extent of the rows to the
boxes of the settings, to the database unit.

The frozen netlist gives the same outline and utilization as before:

.. code-block:: text

   outline: die 114.480 x 114.480 um, core 110.160 x 110.160 um (fixed)
   outline: cells 4309.5 um2, macros 2247.2 um2, utilization 54.03%
   pass  die box 0.000 0.000 114.480 114.480 um, frozen outline 0.000 0.000 114.480 114.480 um
   pass  core box of the rows 2.160 2.160 112.320 112.320 um, frozen outline 2.160 2.160 112.320 112.320 um
   floorplan check: all passed
   layout targets: 3 passed, 0 failed

Rebuild
=======

The layout files of the r05 build were hashed before the change. After it,
``make place check-layout gds`` reran every stage from the floorplan to the
final layout and the GDS in 3 min 16 s, of which the placement stages took
23 s. Every file equals the one of the r05 build byte for byte. The sums below
are the first 12 digits of each file's sha256.

.. list-table:: Layout files of the r05 build and of the rebuild
   :header-rows: 1

   * - File
     - r05 build
     - After the change
   * - ``floorplan.def``
     - 040ea18565a8
     - 040ea18565a8
   * - ``pdn.def``
     - 89ea9dec127a
     - 89ea9dec127a
   * - ``scan_swap.def``
     - 644d2ece0bc7
     - 644d2ece0bc7
   * - ``place.def``
     - bde25d4a2fa3
     - bde25d4a2fa3
   * - ``scan_stitch.def``
     - 09b1cf71b648
     - 09b1cf71b648
   * - ``detail_place.def``
     - ead7771767fa
     - ead7771767fa
   * - ``cts.def``, ``route.def``, ``eco.def``
     - 6b69c4a4553f, 3535c81149b8, 4390a62939ac
     - the same
   * - Final DEF, netlist and GDS
     - 6085cd6f7c63, 47998d1ed2a1, b592d77acdb1
     - the same

The derived figures had differed from the fixed ones in the last bits (the die
width came out as 114.47999999999999 um), but both round to the same database
units, so the DEF did not change.

Checks seen to fail
===================

Each check below was run on a scratch copy under ``build/r06/`` that differs
from the good input in the way given, and failed.

.. list-table:: Bad inputs and the failures they gave
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - Floorplan check
     - Placed DEF with macro ``g_group[0].g_macro[1]`` turned from FN to FS
     - ``FAIL  macro 0.1 orientation FS, wanted FN (pins facing east)``
   * - Floorplan check
     - Placed DEF with pin ``rst_n`` moved from y = 0.042 um to 114.438 um, on the north edge
     - ``FAIL  ring, scan, clock and reset pins south: 56 of 57, wrong: rst_n``
   * - Floorplan check
     - Placed DEF with DIEAREA 1 um wider (115480 instead of 114480)
     - ``FAIL  die box 0.000 0.000 115.480 114.480 um, frozen outline 0.000 0.000 114.480 114.480 um``,
       and every east pin off the edge
   * - Floorplan check
     - Placed DEF without its top row (``ROW_407``)
     - ``FAIL  core box of the rows 2.160 2.160 112.320 112.050 um, frozen outline ...``
       (the check before this change passed this input)
   * - Floorplan check
     - Settings without ``die_area``, and a DEF without DIEAREA
     - ``die_area in the settings is not a box of four numbers``, and
       ``... has no DIEAREA of two corners``
   * - Layout target check
     - Final DEF with every logic cell that has an SLVT twin swapped to it
     - ``SLVT share 100.0% (35797 of 35797) at most 32% FAIL``
   * - Layout target check
     - Final DEF with 33.0% of logic cells SLVT (31.0% passed)
     - ``SLVT share 33.0% (11813 of 35797) at most 32% FAIL``
   * - Floorplan stage
     - Synthesized netlist with 4,000 unconnected ``BUFx12f_ASAP7_75t_L`` added
       (1,049.8 um2), run with ``make layout-floorplan LAYOUT_DIR=build/r06/grown_4000
       NETLIST=build/r06/grown_4000.v``
     - ``the netlist no longer fits the frozen outline: utilization 62.68%, above 58%``,
       no database written

A smaller growth of 1,000 such buffers (56.19%) passed the floorplan stage with
its warning and was placed with ``make place`` in its own layout folder. The
later checks caught it too:

.. code-block:: text

   outline: warning, utilization 56.19% is more than 1 point off the 54% target
   FAIL  utilization before scan 57.72% against 54%
   starting utilization   56.2%                      54% within 1 point         FAIL

Not run
=======

Sign-off was not rerun, because the final DEF and GDS equal those that r05
signed off. Equivalence, the early sign-off, scan shift, the four-state
simulations, the clock reports and the timing views were not rerun either. No
netlist that starts between 54% and 58% was routed, so the 58% limit rests on
the growth of the frozen netlist alone. The unconnected buffers of the grown
netlists add area but no wiring.
