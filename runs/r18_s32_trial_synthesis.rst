=========================================================
r18 Release 1.5 trial synthesis: cell count and outline
=========================================================

Release 1.5 is the 32-slot derivative ``otter_cre_s32`` (Otter-CRE specification, section 12). make copies
the sources into ``build/s32/src``, applies the three released patches and ``s32/otter_cre_s32.patch``,
and synthesizes the copy at 1,250 ps with release 1.0's synthesis settings and constraints
(``constraints/func.sdc``) and the 64x64 macro's Liberty view (``make s32-synth``). This record gives the
first synthesis of the derivative's RTL, its count against the plan, and the outline derived from it.

Cell count
==========

The synthesis summary is given below against release 1.0's netlist at ``SLOTS`` = 64, which was
synthesized with the same settings at the same clock, and against release 1.4's, whose one netlist serves
its 800 MHz part but was synthesized at 1,111 ps (run r16).

===========================  ===================  ===================  ===============  ===================
Figure                       Release 1.5 (r18)    Release 1.0 (r06)    Difference       Release 1.4 (r16)
===========================  ===================  ===================  ===============  ===================
Standard cells               22,935               28,002               -5,067           28,333
Flops                        5,751                7,064                -1,313           7,064
Clock gates                  195                  275                  -80              291
Logic cells                  16,989               20,663               -3,674           20,978
Standard cell area (um²)     3,480.6              4,309.5              -828.9           4,336.5
SLVT share                   2.4%                 4.1%                                  6.6%
Macros                       8 of 64x64           8 of 128x64                           8 of 128x64
===========================  ===================  ===================  ===============  ===================

The plan put the derivative at about 23,500 synthesized cells, release 1.0's 23,186 of run r01 at
``SLOTS`` = 32 with about 330 added for release 1.4's function. The count is 22,935, 2.4% below the plan
and far below the locked ceiling of 1.5 x 47,000. The 32 slots removed take 158 cells each, 41 of them
flops, and 26 um² (32 x 26 = 829 um²), against about 150 cells and 23 um² a slot in the plan. Release
1.4's function adds cells that release 1.0 does not have (the saturation logic, the counters' clamp and
sixteen macro clock gates), so the count at ``SLOTS`` = 32 with release 1.0's function lies below 22,935.
Run r01's 23,186 came from the first synthesis settings, before the register policy that keeps constant
and equal registers (run r05), so the two counts at 32 slots are not from the same settings.

Synthesis removes one flop, ``u_send.queue_read_q[5]``. The send queue has 32 entries, so its read
pointer wraps at 31 and its bit 5 is always 0, and the RTL selects the entry with the pointer's low five
bits. The equivalence proof of the synthesized netlist against the RTL passes (``make s32-lec``), and the
placed netlist's proof passes as well.

The synthesis estimate meets 1,250 ps with 0 ps to spare, and its latest path runs through a lane's adder
(``g_lane[1].u_lane.u_add.a2_count[4]`` to ``sum[30]``), as in release 1.0. With the whole clock to use,
synthesis maps 68% of the cells in RVT, against 64% in release 1.0.

Outline
=======

Release 1.0's outline was sized from its synthesized cell area (Otter-CRE specification, section 9.2), and
the derivative's follows the same rule. The macros are 8 x 8.36 x 28.0 = 1,872.6 um², so the core at 54%
is (3,480.6 + 1,872.6) / 0.54 = 9,913 um², a square of 99.6 um. On the placement grid of 2.16 um the core
is 99.36 um square (9,872 um²) at 54.22%, and the ring of 2.16 um gives a die of 103.68 um square,
10,749.5 um². The plan's 11,160 um² started from release 1.0's cell area at placement (4,834 um²), which
includes the buffers that placement adds, so it was 11% larger than the rule gives.

The outline is frozen with the derivative's RTL at commit e2863df, in ``s32/s32.tcl``, and the die area
is the ``die_area_um2`` goal of ``signoff/otter_cre_s32.toml`` (at most 10,750 um²). The floorplan stage
read the trial netlist at 54.22% (``outline: cells 3480.6 um2, macros 1872.6 um2, utilization 54.22%``).
The choice between a square core and a wider one was made by trial placement (run r19).

Not run
=======

No timing beyond the synthesis estimate was run in this record. An earlier synthesis of the same RTL,
made while it was written with the macro derate still naming only the 128x64 macro in the constraints,
gave 22,865 cells. The constraint files now name any register-file macro, and the count above is the
one that make reproduces.
