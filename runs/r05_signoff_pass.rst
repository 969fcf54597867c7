=======================
r05 Sign-off, both modes
=======================

The layout of r04 (flow at commit 8b9c0ef, RTL frozen at d7db934) was rebuilt
with the ECO on the router's own extraction and signed off with
``signoff run signoff/otter_cre.toml -j 8 --record`` in 17 min 21 s. Every check
ran, in the func and shift modes at the SS, TT and FF corners.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 769 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed
         note: 31518 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1031 s
         note: survivor 28 (all): rtl/cre_send.sv:294: u_send.round_valid_q stuck at 1 ...
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS otter_cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures of the run (``build/signoff/otter_cre/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +35.6 / +363.6 / +418.2 ps
   * - Hold slack, func, SS / TT / FF
     - +33.5 / +18.8 / +11.1 ps
   * - Setup slack, shift, SS
     - +4,442.5 ps
   * - Clock latency and skew (sign-off's own)
     - 185.0 ps mean at SS, 27.2 ps skew, clock slew 35.2 ps at TT
   * - Port skew
     - 9.4 ps
   * - Power, workload run
     - 59.87 mW, of which 55.53 mW in the macros
   * - Static drop
     - 0.69% VDD, 0.75% VSS
   * - Router violations, DRC violations
     - 0, 0
   * - Wire length
     - 213,656 um on M2 to M7
   * - Coverage
     - 99.5% of lines, 99.3% of branches
   * - Mutants caught
     - 29 of 30 over all modules, 20 of 20 in control logic

The project's own checks on the same layout, all passed:

.. code-block:: text

   clock SS: insertion mean 185.0 min 165.2 max 200.0 ps, skew 34.7 ps
   clock FF: insertion mean 116.4 min 105.5 max 127.1 ps, skew 21.6 ps
   aspect ratio 1.000, starting utilization 54.0%, SLVT share 7.8% (2803 of 35797)
   scan shift: 9 chains of 7064 flops passed
   xcheck: 597 core cycles and 75 ring cycles checked (synthesized and final netlists)

The clock reports read sign-off's parasitics of this layout. Their skew counts
the macro clock pins, which sign-off's own figure leaves out, so it is larger.

Two faults of the flow showed on the way and were fixed (commit after this run):
naming sign-off's parasitics for the hand-off views also reran the ECO, which
then read a hold miss of -12.5 ps where sign-off had measured +11.1 ps and
rebuilt the layout; and the GDS carried a time stamp, so a rebuild never
streamed the same bytes. The layout was rebuilt from the committed scripts
before the views were made, and its DEF equals the signed-off one byte for
byte. Why the ECO's timer reads 23 ps more hold pessimism than sign-off from the
same parasitics was not investigated; the ECO uses the router's extraction by
default.

Survivor 28 changes only the write enable of the last quarter of output buffer
beat 3 when the rounding row register holds a stale value; the row register
reads 0 there after the first send of each reset, and the next allocation of
beat 3 clears its written flags, so no output changes. The equivalence proof of
the mutant timed out, and the mutant stays a survivor.

A second whole run on the rebuilt layout and the GDS without time stamps, after
the figures had been recorded, gave the same figures and compared them with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS otter_cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A fresh clone of commit 63c1720, built with ``make signoff`` from the committed
files alone (38 min 28 s at the default of 4 sign-off cores), gave the same final
DEF and GDS byte for byte and again SIGNOFF PASS with 29 checks, record included.
Its clock reports read the router's extraction, since no sign-off parasitics are
named in a clean build: 201.5 ps largest insertion and 37.0 ps skew at SS,
126.7 ps and 22.0 ps at FF.
