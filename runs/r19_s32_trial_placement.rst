=======================================================
r19 Release 1.5 trial placement: square or wide outline
=======================================================

The derivative's trial netlist (run r18) fixes the core area at 9,913 um² for 54% starting utilization.
Two outlines of that area were placed through detailed placement, spare cells and flops included, with
release 1.4's flow and the derivative's settings (``make s32-place`` with a trial settings file and
layout folder for each). This record compares them and gives the reason for the frozen outline.

Why two outlines
================

The macro columns are 56.2 um high and the four columns with release 1.0's lane channels of 21.6 um are
76.8 um wide. A square core of 99.36 um then leaves rows of 10.7 um beside the macro block, too short for
the taps of 14 um, so a square core needs narrower channels (17.28 um, which leaves 15.1 um). A core at
least 106 um wide keeps the channels, at an aspect ratio of about 1.2 for the same area. Both keep the
data flow of release 1.0 (Otter-CRE specification, section 9.1). The square keeps the paths from the
macros to the east and west edges short, while the wide core keeps the lanes inside their channels.

Results
=======

Each trial's figures after detailed placement are listed below. The slacks are the flow's, at SS in the
func mode with ideal clocks, by path family (``make s32-paths PATH_STAGE=detail_place``), where the
timer leaves ``scan_en`` free.

===================================  =======================  =======================
Figure                               A: square                B: wide
===================================  =======================  =======================
Die (um)                             103.68 x 103.68          112.32 x 96.12
Core (um)                            99.36 x 99.36            108.0 x 91.8
Lane channels (um)                   17.28                    21.6
Starting utilization                 54.22%                   53.99%
Wire length after legalization (um)  133,515                  137,660
Worst setup slack (ps)               +90.4, lane adder        +44.3, lane adder
Send path (ps)                       above +214               +45.5, macro read data
                                                              to the output buffer
Slot table (ps)                      above +217               +163.8
Worst hold at FF (ps)                +21.3                    +21.6
===================================  =======================  =======================

Release 1.4's 800 MHz part (run r17) has a die of 114.48 um square with lane channels of 21.6 um and
started at 54.3%; it was placed at 1,111 ps, so its placement slacks do not compare with these.

The wide core placed with 3% more wire, and its send path lost at least 168 ps: the send path and its
output buffer lie at the east edge, which the wide core puts 4.3 um further from the centred macro
block and its west columns, whose read data they take in the cycle of the read. The lanes' own worst path, the exponent compare in the adder, does not
depend on the outline, and it came out better in the square core. The lanes that do not fit the
narrower channels of A spill into the rows south and north of the channels, next to the macros they use
(doc/s32_layout.png), and none of their paths came near the clock.

Outline A is therefore frozen (run r18, commit e2863df): die 103.68 um square, lane channels of
17.28 um.

Not run
=======

Neither trial went beyond detailed placement, so congestion was not compared; the first layout of the
frozen outline (run r20) routed with no overflow left.
