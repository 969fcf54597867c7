# ------------------------------------------------------------------------------
# otter_cre_counters_900.toml : sign-off configuration of release 1.3, 900 MHz part
# ------------------------------------------------------------------------------

include = "signoff/otter_cre_900.limits.toml"
design  = "build/counters/src/design.json"
patience = 3

# Release 1.3 is release 1.2's final layout with the saturating counters and
# the metal revision, made by connecting spare gates and routing. The 900 MHz part keeps release 1.2's constraints.
[files]
synth = "build/counters/synth/otter_cre.v"
def   = "build/counters/final/otter_cre.def"
gds   = "build/counters/final/otter_cre.gds"

# ==============================================================================
# Frozen layout
# ==============================================================================

# A metal-only change of release 1.2: every cell, fill included, in its place
# and size. The patch's nets keep to M2 to M4 and reach pins on M1, so M1 to
# M4 and the vias V1 to V3 may change. Every layer above them, with the power
# grid's straps, is held.
[frozen]
start  = "build/g900/final/otter_cre.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "metal-only ECO on release 1.2's final layout"

# Goals in sign-off's counting, each with its margin. A metal-only change
# adds, removes, moves and resizes nothing (margin 0). The plan gives 40 nets
# with other pins, 18 of them new; 10 more are allowed for neighbours that the
# router may shift.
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
max    = 50

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/counters/src/tb/fakeregfile_128x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs. The copy's design description gives the E5M2
# saturation run the place of the second random seed, which runs here. The
# full count of every counter to 16'hFFFF takes about 683,000 cycles, over
# three minutes a run at gate level, so it runs here too, at RTL.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/counters/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/counters/src/tests/cases",
             "+test=saturate +cases=build/counters/src/tests/cases"]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_900.sdc"]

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
