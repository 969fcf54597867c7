# ------------------------------------------------------------------------------
# settings.tcl : layout settings of otter_cre by flow stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and kit
# ==============================================================================

set design_name        otter_cre
set flow_threads       4
set platform_dir       $::env(PLATFORM_DIR)
set lib_dir            $platform_dir/lib/NLDM
set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_vts           {L SL R}
set flop_vts           {L}
set macro_master       fakeregfile_128x64
set site_name          asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_L
set rc_script          $platform_dir/setRC.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline is frozen with the RTL (Otter-CRE specification, section 9.2).
# Boxes are x and y of the lower left and upper right corners, in um.
set die_area           {0 0 114.48 114.48}
set core_area          {2.16 2.16 112.32 112.32}
set max_aspect_ratio   1.3

# Utilization counts cells and macros against the core. The frozen netlist
# grows from 54.03% here to 65.1% in the final layout, so one that starts above
# 58% would end above the placer's 70% target density. The floorplan stage
# stops above 58% and only reports a start outside the target's tolerance.
set target_utilization 0.54
set target_tolerance   0.01
set max_utilization    0.58

set placement_grid_x   0.432
set placement_grid_y   2.16
set lane_channel_width 21.6
set macro_row_halo_x   0.54
set macro_row_halo_y   0.54

# The macro's M4 pins sit on the router's M4 tracks only when an unmirrored macro
# starts 0.128 um past a 0.144 um step and a mirrored one on the step; off it, the
# pin accesses fail detailed routing. Back-to-back macros keep 0.152 um between
# their obstructions, since 0.008 um broke the obstruction spacing.
set macro_track_step   0.144
set macro_r0_offset    0.128
set macro_back_gap     0.152

# Group 0 is mirrored so that its pins face east and group 1 faces west, both
# towards the lanes. The two macros of a column are stacked with this gap.
set macro_orientations {MY R0}
set macro_stack_gap    0.0

set tap_distance       25
set min_row_length     14.0

# Stream pins take the middle share of their edge.
set stream_pin_share   0.8
set stream_pin_layers  {M4 M6}
set south_pin_layers   {M5}
set clock_pin_layer    M5

# ==============================================================================
# Power grid
# ==============================================================================

# Each macro draws about 7 mW (its Liberty power plus the 2.5 mW that the
# specification assumes), nearly all of the block's power, so the grid is dense
# around the macro columns: M6 every 4.32 um, M7 and M9 every 10.8 um and an M8
# strap every 5.4 um, which keeps the M7 runs between M8 crossings short. With
# M6 at 8.64 um and M7 to M9 at 21.6 um the static drop at the macros was 4.0%.
set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           4.32
set m5_offset          1.50
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           4.32
set m6_offset          1.504
set m7_width           0.544
set m7_spacing         1.6
set m8_width           1.2
set m8_spacing         1.2
set m8_pitch           5.4
set m8_offset          2.7
set m9_width           1.6
set m9_spacing         1.6
set m9_pitch           10.8
set m9_offset          5.4
set macro_m5_width     0.12
set macro_m5_pitch     2.16
set macro_m5_offset    0.5
set macro_grid_halo_y  0.1
set cut_pitch_m6_m7    {0.34 0.08}
set cut_pitch_m8_m9    {0.114 0.114}
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ==============================================================================
# Placement
# ==============================================================================

set min_signal_layer   M2
set max_signal_layer   M7
set place_density      0.70
set place_seed         1

# ==============================================================================
# Scan
# ==============================================================================

set scan_clock_chains  8
set scan_ring_chains   1
set scan_max_imbalance 0.10
set scan_band_height   2.16

# ==============================================================================
# Timing report
# ==============================================================================

set report_paths       10
