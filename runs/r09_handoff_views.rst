===================================
r09 Hand-off views and their checks
===================================

The hand-off views of the signed-off layout of r05 were made again with
``make handoff``, which now also writes stand-alone constraints for each mode
and corner and holds every view to the layout. The layout itself was not
touched: no layout stage ran, and the final DEF, netlist and GDS are those of
r05. The views were built twice, on sign-off's extraction of the layout
(``VIEW_PARASITICS=build/signoff/otter_cre/parasitics``, as for r05) and on the
router's own extraction, which is what a clean build uses.

.. code-block:: text

   make -j2 views VIEW_PARASITICS=build/signoff/otter_cre/parasitics
   make -j6 handoff VIEW_PARASITICS=build/signoff/otter_cre/parasitics
   make -j2 views && make -j6 handoff

The views ran two at a time, since each of their sessions takes four threads,
and the timer sessions of the checks take one each. Each ``make handoff``
ended with exit 0. On the router's extraction it took 5 min 27 s after the
views (24 s), almost all of it in the twelve constraint sessions and the two
flat model sessions. A second call with nothing changed ran only the layout
target check.

The checks
==========

Four checks were added to ``make handoff``, and the target fails when any of
them fails.

.. list-table:: Checks of the hand-off views
   :header-rows: 1

   * - Check
     - Compares
     - Bound
   * - Hand-off constraints (``scripts/check_handoff_sdc.tcl``)
     - Each generated ``otter_cre_<mode>_<corner>.sdc`` read by ``sta`` on the
       delivered netlist and SPEF with the kit's Liberty only, against the
       same layout timed under ``constraints/<mode>.sdc``: worst setup and hold
       slack of each of the 617 data ports, func and shift, SS, TT and FF.
       Any warning while the file is read fails.
     - 1 ps
   * - Timing model (``scripts/check_timing_model.tcl``)
     - ``otter_cre_<corner>.lib`` in a pass-through wrapper against the flat
       netlist and SPEF, both under the hand-off func constraints without
       driving cells: setup and hold time of each input, late and early
       clock-to-output of each output, SS and FF.
     - 2 ps or 2%
   * - Abstract (``scripts/check_abstract.py``)
     - ``otter_cre.lef`` against the final DEF: size and die, every pin on the
       same layer and shapes, signal pins on the die's edge, supply pins on M9
       only, and obstructions covering the die on every metal the block uses.
     - exact
   * - Clock latency (``scripts/clock_report.tcl``)
     - Insertion delay from ``clk`` to the 6,947 registers and the 16 macro
       clock pins on the final DEF and the hand-off SPEF, which must annotate
       every driven net.
     - 350 ps, 80 ps skew

The port delays of ``constraints/*.sdc`` count from the register nearest the
mean clock arrival (``at_mean_arrival``). The generator reads the mode's
constraints on the final DEF with the corner's hand-off SPEF, states that
register's late and early arrival as figures, and adds them to every ``-max``
and ``-min`` port delay. ASAP7's clock gates pass no clock edge in the timer
once ``scan_en`` holds their SE pin at 1, so the sessions read run-time copies
of the sequential Liberty without the ``when`` condition of the CLK to GCLK
arcs. Without them the stock Liberty left every gated register untimed in
shift mode: ``scan_out`` had no timed path, and the mean arrival read 192.5 ps
where sign-off reads 185.0 ps.

Results
=======

Every hand-off constraint file gave the slacks of the source constraints
within 0.005 ps at every port, in both modes at all three corners and on both
extractions. The mean arrivals that the files state are listed below.

.. list-table:: Clock arrival stated in the hand-off constraints (ps)
   :header-rows: 1

   * - Extraction
     - Corner
     - ``clk`` mean
     - early / late
     - ``ring_clk`` mean
     - early / late
   * - sign-off
     - SS
     - 185.0
     - 168.6 / 201.4
     - 88.4
     - 80.1 / 96.5
   * - sign-off
     - TT
     - 140.3
     - 128.7 / 152.0
     - 66.6
     - 60.8 / 72.6
   * - sign-off
     - FF
     - 116.4
     - 107.2 / 125.6
     - 54.7
     - 50.1 / 59.3
   * - router
     - SS
     - 185.0
     - 169.0 / 201.0
     - 88.9
     - 80.6 / 97.0
   * - router
     - TT
     - 140.2
     - 128.7 / 151.7
     - 66.9
     - 61.0 / 72.8
   * - router
     - FF
     - 116.2
     - 106.5 / 125.8
     - 54.9
     - 50.3 / 59.5

Func and shift state the same figures at each corner. The largest
differences between the model and the flat netlist, on sign-off's
extraction, are given below.

.. list-table:: Timing model against the flat netlist, largest difference (ps)
   :header-rows: 1

   * - Port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Chunk input
     - 0.13
     - 0.06
     - 0.10
     - 0.12
   * - Chunk ready
     - 0.28
     - 0.13
     - 0.27
     - 0.05
   * - Result output
     - 0.44
     - 0.10
     - 0.41
     - 0.08
   * - Result ready
     - 0.07
     - 0.07
     - 0.05
     - 0.04
   * - Ring in
     - 0.04
     - 0.05
     - 0.01
     - 0.01
   * - Ring out
     - 0.06
     - 0.02
     - 0.14
     - 0.08
   * - Scan in
     - 0.10
     - 0.11
     - 0.04
     - 0.06
   * - Scan out
     - 0.57
     - 0.10
     - 0.42
     - 0.03

On the router's extraction the largest difference was 0.52 ps. The model's
clock-to-output arcs carry no derate, while its setup and hold arcs already
hold the block's. With the model's own cell left underated, its late
clock-to-output came out 14 to 23 ps short and its early one 13 to 22 ps long
at SS. With the 5% cell derate of the constraints applied to it, as to any
cell, they agree.

The resets' setup is not compared. Their paths are bounded by
``set_max_delay -ignore_clock_latency``, and the model holds each as a setup
arc against a clock, with that clock's latency taken off. Under the block's
bound the model reads more slack than the flat netlist:

.. list-table:: Reset setup slack under the block's bound (ps)
   :header-rows: 1

   * - Port
     - Flat SS
     - Model SS
     - Flat FF
     - Model FF
   * - ``rst_n``
     - 387.8
     - 541.4
     - 478.7
     - 581.9
   * - ``ring_rst_n``
     - 4,864.6
     - 4,933.4
     - 4,918.3
     - 4,963.2

The model has no arc from ``scan_en``, which func mode holds at 0, and no
shift-mode timing. The crossings between ``clk`` and ``ring_clk`` lie inside
the block and meet no port.

The clock reports read the hand-off SPEF of their corner:

.. code-block:: text

   sign-off extraction
   clock SS: insertion mean 185.0 min 165.2 max 200.0 ps, skew 34.7 ps
   clock FF: insertion mean 116.4 min 105.5 max 127.1 ps, skew 21.6 ps
   router extraction
   clock SS: insertion mean 185.0 min 164.5 max 201.5 ps, skew 37.0 ps
   clock FF: insertion mean 116.2 min 104.8 max 126.7 ps, skew 22.0 ps

These equal the figures of r05. The abstract passed with 619 signal and 2
supply pins and obstructions over M1 to M9.

Seen to fail
============

Each check was run once on a bad input, a scratch copy outside the
repository, with the commands that ``make handoff`` uses:

- The func SS constraints with ``clk_arrival_late`` raised by 5 ps: every
  ``clk`` port with a ``-max`` delay moved by 5.00 ps against 1 ps allowed,
  and the comparison exited 1.
- The func SS constraints with ``m_axis_tready`` misspelled: the session
  stopped on ``Warning 366 ... port 'm_axis_tredy' not found``.
- The SS model with 5 ps added to the setup arc of ``s_axis_tvalid``: 5.10 ps
  off against 2 ps allowed. A first attempt, which lengthened one of the two
  late clock-to-output tables of ``m_axis_tvalid`` by 10 ps, moved that port
  by 5.2 ps and passed within 2% of its 294 ps.
- The abstract with the ``clk`` pin moved by 0.144 um, and with the M5
  obstruction deleted: both failed, naming the pin and the layer.
- The SS clock report with ``CLOCK_MAX_SKEW=30``, below the measured 34.7 ps,
  failed. ``CLOCK_MAX_SKEW=100`` was refused, since the override may only
  tighten the limit.
- ``make handoff`` with ``CLOCK_MAX_SKEW=30`` and the SS report removed
  stopped with an error from the clock report.

Not run
=======

Sign-off was not run on these views, and no layout stage ran. The model was
checked at SS and FF only, and in func mode only, the mode that it was written
in. The abstract check takes metal layers only, so cut layers are not checked,
and the M9 obstruction also covers the M9 supply pins. The hold of the resets
is not checked anywhere, as the constraints declare.
