# ------------------------------------------------------------------------------
# otter_cre_e5m2_sat.toml : sign-off configuration of release 1.1 (ECO)
# ------------------------------------------------------------------------------

include = "signoff/otter_cre.limits.toml"
design  = "build/eco/src/design.json"
patience = 3

# Release 1.1 is release 1.0's layout with the E5M2 saturation patch. Its
# sources are the patched copy that make builds from eco/.
[files]
synth = "build/eco/synth/otter_cre.v"
def   = "build/eco/final/otter_cre.def"
gds   = "build/eco/final/otter_cre.gds"

# ==============================================================================
# Frozen layout
# ==============================================================================

# Sign-off compares logic, taps and clock cells and leaves fill aside, so the
# fill that the patch cells displace needs no exception, and none is listed.
[frozen]
start  = "build/final/otter_cre.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds from the plan, set before the first run: 129 patch cells and 134 fill
# cells added, 619 fill cells removed, 62 logic cells swapped to SLVT and 91
# fill cells of another width in place, 353 nets with changed pins, to which
# the router may add neighbours. Sign-off's figures leave the fill out.
[[goal]]
figure = "cells_added"
max    = 270

[[goal]]
figure = "cells_removed"
max    = 630

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 160

[[goal]]
figure = "nets_rerouted"
max    = 400

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/tb/fakeregfile_128x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs. The copy's design description gives the E5M2
# saturation run the place of the second random seed, which runs here.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/eco/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/eco/src/tests/cases"]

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
