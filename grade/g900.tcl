# ------------------------------------------------------------------------------
# g900.tcl : layout settings of the 900 MHz grade
# ------------------------------------------------------------------------------
# Read after flow/settings.tcl; every other setting is the 800 MHz grade's.

# ==============================================================================
# Spare cells
# ==============================================================================

# Each cluster holds the gates below and one tie cell, and the clusters are
# shared out over bins of the core by their placed logic. Cells of the send
# path and the lanes weigh three times as much as others. A bin is a quarter
# of the core side, so that there are about as many bins as clusters. With a
# sixth, half of the bins got no cluster and some logic lay 55 um from the
# nearest spare.
set spare_prefix       spare_
set spare_clusters     18
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_bin_size     27.54
set spare_focus        {u_send.* g_lane*}
set spare_focus_weight 3

# The mix follows the gates that the release 1.1 patch takes when it is
# rewritten in inverters, NAND, NOR and AOI/OAI gates, with a buffer and an
# XOR added. Spares are LVT, since a patch often lands on a path with little
# slack.
set spare_mix {
  INVx2_ASAP7_75t_L    4
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  4
  NOR2x1_ASAP7_75t_L   3
  NAND3x1_ASAP7_75t_L  1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
}
