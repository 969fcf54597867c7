============================
r01 Trial synthesis, SLOTS 64
============================

The full RTL at commit 38bde14 was synthesized with ``make synth`` against the SS
libraries, LVT first, with SLVT and RVT allowed and DFFHQx4 excluded.

.. list-table:: Synthesis summary (``build/synth/otter_cre.summary.txt``)
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Logic cells
     - 20,789
     - 2,179.8
   * - Flops
     - 7,064
     - 2,060.4
   * - Clock gates
     - 275
     - 72.2
   * - Standard cells in total
     - 28,128
     - 4,312.4
   * - Macros
     - 8
     - 2,201.5

The cell count is well below the specification's estimate of 52,000 placed
cells. A second synthesis with ``SLOTS=32`` gave 23,186 cells, so each slot costs
about 150 cells. The largest allowed value, 64, comes nearest the estimate, and
``SLOTS`` stays 64. No function was added or removed to move the count.

The synthesis estimate of -444 ps comes from 33 high-fanout nets of the slot
table broadcast that synthesis leaves for layout to buffer. Its own estimate with
buffering met 1,250 ps with 1 ps to spare, the worst path inside the lane adder.
The flavour shares were 31.6% LVT, 64.6% RVT and 3.9% SLVT (limit 32% SLVT).
