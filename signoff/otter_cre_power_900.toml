# ------------------------------------------------------------------------------
# otter_cre_power_900.toml : sign-off configuration of release 1.4, 900 MHz part
# ------------------------------------------------------------------------------

include = "signoff/otter_cre_900.limits.toml"
design  = "build/power/src/design.json"
patience = 3

# Release 1.4 is release 1.3's function with gated macro clocks, laid out
# again at the 900 MHz grade's constraints in release 1.0's outline and pins,
# with release 1.2's floorplan and spare plan. The 900 MHz part keeps
# release 1.2's limits and constraints.
[files]
synth = "build/power/synth/otter_cre.v"
def   = "build/power/final/otter_cre.def"
gds   = "build/power/final/otter_cre.gds"

# ==============================================================================
# Goals
# ==============================================================================

# Power at the sustained workload, an estimate on the typical-only macro
# model: at least half of the macros' clock-pin power saved, less the gates'
# own power (Otter-CRE specification, section 9.7.5).
[[goal]]
figure = "power_mw"
max    = 52.0

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/power/src/tb/fakeregfile_128x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs. The copy's design description gives the E5M2
# saturation run the place of the second random seed, which runs here, with
# the full count of every counter to 16'hFFFF.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/power/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/power/src/tests/cases",
             "+test=saturate +cases=build/power/src/tests/cases"]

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
