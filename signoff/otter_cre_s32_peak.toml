# ------------------------------------------------------------------------------
# otter_cre_s32_peak.toml : sign-off configuration of release 1.6
# ------------------------------------------------------------------------------

include = "signoff/otter_cre_s32.limits.toml"
design  = "build/peak/src/design.json"
patience = 3

# Release 1.6 is release 1.5's final layout with STATUS.peak and the metal
# revision 2, made by connecting spare flops, spare gates and existing nets
# and routing them, at 800 MHz with release 1.0's constraints.
[files]
synth = "build/peak/synth/otter_cre_s32.v"
def   = "build/peak/final/otter_cre_s32.def"
gds   = "build/peak/final/otter_cre_s32.gds"

# ==============================================================================
# Frozen layout
# ==============================================================================

# A metal-only change of release 1.5 (Otter-CRE specification, section 13.6):
# every cell, fill included, in its place and size, and the clock tree as it
# was. The patch's nets keep to M2 to M5 and reach pins on M1, so M1 to M5 and
# the vias V1 to V4 may change. Every layer above them is held.
[frozen]
start  = "build/s32/final/otter_cre_s32.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "metal-only ECO on release 1.5's final layout"

# Goals in sign-off's counting, each with its margin. A metal-only change
# adds, removes, moves and resizes nothing (margin 0). The specification
# gives 117 nets with other pins, 85 of them new, and 15 more for neighbours
# that the router may move (section 13.6).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 132

# Power at the sustained workload, an estimate on the typical-only macro
# model: release 1.4's 800 MHz figure (Otter-CRE specification, section 12.9).
[[goal]]
figure = "power_mw"
max    = 30.5

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/peak/src/tb/fakeregfile_64x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs, and the peak's directed cases are part of one of
# them. The second random seed and the full count of every counter run here.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/peak/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/peak/src/tests/cases",
             "+test=saturate +cases=build/peak/src/tests/cases"]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_q"]
reason = "core reset pin, synchronized in the clk domain before distribution"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_regs.u_ring_reset_sync.meta_q", "u_ring_node.u_ring_reset_sync.meta_q"]
reason = "ring reset pin, synchronized in the ring_clk domain and, for the core end of the handshake, in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["regs_reset_n_q"]
reason = "distributed core reset, synchronized into ring_clk so that the ring end answers status 1 while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_regs.ack_q"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.write_q", "u_ring_node.address_q", "u_ring_node.write_data_q"]
reason = "request fields held stable while the request level is high, sampled after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_status_q", "u_regs.response_data_q"]
reason = "response fields held stable while the acknowledge level is high, sampled after its synchronizer"
