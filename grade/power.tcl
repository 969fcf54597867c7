# ------------------------------------------------------------------------------
# power.tcl : layout settings of release 1.4
# ------------------------------------------------------------------------------
# Read after flow/settings.tcl. Release 1.2's settings, the spare plan among
# them, come first; the settings below exist only in release 1.4.

source [file join [file dirname [info script]] g900.tcl]

# ==============================================================================
# Macro clock gates
# ==============================================================================

# Each macro clock pin has its own gate. The gates are placed beside the pins
# and hung on the tree one gate delay ahead of the registers' mean arrival.
# The delay is the gate's clock to gated clock delay at SS into one macro pin,
# which the placement stages also take as the gates' ideal latency.
# The gate that synthesis takes from the wrapper, ICGx1, needed 160 ps into
# one macro pin at SS, so the gates are sized up in place.
set macro_clock_gating 1
set macro_gate_master  ICGx4_ASAP7_75t_L
set macro_gate_delay   60.0

# ==============================================================================
# Hold repair
# ==============================================================================

# The weak-cell pattern of the dont-use list also bars the kit's hold delay
# cells. They are freed for the hold repair alone, so that one delay cell can
# take the place of a chain of buffers. The repair takes the RVT ones, which
# give the most delay for their area; with the LVT ones alone it took none.
set hold_delay_cells {
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

# A delay cell has a weak output: an RVT HB1xp67 driving write data to two
# macros across a lane tile left 325 ps of slew at SS after routing, against
# the kit's 320 ps. The hold repair is therefore held to a lower slew limit.
set hold_repair_max_slew 280

# ==============================================================================
# Scan
# ==============================================================================

# The chains are stitched by place before the tree. After it they are ordered
# again so that neighbours share a clock leaf.
set scan_restitch 1
