# ------------------------------------------------------------------------------
# s32.tcl : layout settings of the 32-slot derivative
# ------------------------------------------------------------------------------
# Read after flow/settings.tcl. Release 1.4's settings come first, and the
# settings below exist only in the derivative.

source [file join [file dirname [info script]] .. grade power.tcl]

# ==============================================================================
# Design and kit
# ==============================================================================

set design_name        otter_cre_s32
set macro_master       fakeregfile_64x64

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline is frozen with the derivative's RTL (Otter-CRE specification,
# section 12.4).
set die_area           {0 0 103.68 103.68}
set core_area          {2.16 2.16 101.52 101.52}

# The macro columns are 56.0 um high, against 67.2 um, and the core is 99.36 um
# wide. Channels of release 1.0's 21.6 um would leave rows of 10.7 um beside
# the block, where taps need 14 um, so the channels are 17.28 um.
set lane_channel_width 17.28

# The macro's M4 pins lie on the M4 tracks (0.048 um pitch) only when the macro
# starts on that pitch. The 128x64 is 33.6 um high, 700 pitches, so its stacked
# macros abut. The 64x64 is 28.0 um, 583.3 pitches, so the upper macro of a
# column starts 0.176 um above the lower one's top, 587 pitches up, a gap wider
# than the 0.152 um that keeps back-to-back obstructions apart.
set macro_stack_gap    0.176

# ==============================================================================
# Power grid
# ==============================================================================

# The 64x64 macro has 18 M4 supply stripes of each net at 1.536 um pitch,
# against 44 at 0.768 um on the 128x64. M5 straps at half release 1.0's pitch
# over the macros keep the number of M4 to M5 vias of each net near the
# 128x64's.
set macro_m5_pitch     1.08

# ==============================================================================
# Spare cells
# ==============================================================================

# Release 1.2's plan at the derivative's core. Each cluster also holds two clk
# scan flops, and the clusters nearest the ring node two ring_clk flops.
set spare_flop_master   SDFHx1_ASAP7_75t_L
set spare_clk_flops     2
set spare_ring_flops    2
set spare_ring_clusters 2
set spare_ring_focus    {u_ring_node.*}

# The bins stay a quarter of the core side, 16 of them. The core is 0.81 times
# release 1.0's, which would give 14.6 clusters at release 1.2's density; one
# cluster a bin keeps every bin served.
set spare_clusters      16
set spare_bin_size      24.84
