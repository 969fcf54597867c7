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

# Outline of the trial netlist at 54% (Otter-CRE specification, section 12.4)
set die_area           {0 0 105.84 105.84}
set core_area          {2.16 2.16 103.68 103.68}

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

# The bins stay a quarter of the core side, and the clusters follow the core
# area, 0.85 times release 1.0's: 18 x 0.85 gives 16, one a bin on average.
set spare_clusters      16
set spare_bin_size      25.38
