# ------------------------------------------------------------------------------
# g900.tcl : layout settings of the 900 MHz grade
# ------------------------------------------------------------------------------
# Read after flow/settings.tcl; every other setting is the 800 MHz grade's.
