=============================
r02 Trial netlist, placement
=============================

The netlist of r01 was placed with ``make place`` (commit 2f315ac): floorplan,
power grid, scan flop swap, timing-driven global placement, scan stitching and
legalization, in about 30 s at 4 threads.

.. list-table:: Outline and placement
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 114.48 x 114.48 um (aspect ratio 1.00)
   * - Core
     - 110.16 x 110.16 um
   * - Utilization at the floorplan
     - 54.05% (cells 4,312.4 um2 and macros 2,247.2 um2)
   * - Utilization after placement
     - 60.2% (scan flops, repair buffers and taps)
   * - Scan chains
     - 8 in clk of 868 to 869 flops, 1 in ring_clk of 117 flops
   * - Global placement overflow
     - 0.0985 at the end
   * - HPWL after legalization
     - 179,630 um (2% above global placement)

Timing at the end of placement (``build/layout/detail_place_timing.rpt``), SS,
func mode, ideal clocks, scan flops and clock gates in:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 73.79

The worst register paths run from ``a1_small`` to ``a2_count`` in the A2 stage
of the lane adders (lanes 2 and 5), through a 28-bit carry chain of full adders.
The slack is above the target of -62 ps, so no RTL change was needed at this
stage. The reset input to its synchronizer and the ring to core crossings have
593 ps and 798 ps of slack against their 1,250 ps bounds.

Equivalence of the synthesized netlist and of the placed, scan-stitched netlist
with the RTL passed (``make lec``, exit 0 for both). The floorplan check passed
every item. The scan shift simulation passed on all nine chains.
