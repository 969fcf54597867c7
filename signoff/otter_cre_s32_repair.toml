# ------------------------------------------------------------------------------
# otter_cre_s32_repair.toml : sign-off configuration of release 1.8
# ------------------------------------------------------------------------------

include = "signoff/otter_cre_s32.limits.toml"
design  = "build/repair32/src/design.json"
patience = 3

# Release 1.8 is release 1.6's function with the input unit repaired, laid
# out again with release 1.5's settings in its outline and pins, at 800 MHz
# with release 1.0's constraints and a design description at 1.25 ns.
[files]
synth = "build/repair32/synth/otter_cre_s32.v"
def   = "build/repair32/final/otter_cre_s32.def"
gds   = "build/repair32/final/otter_cre_s32.gds"

# ==============================================================================
# Goals
# ==============================================================================

# Power at the sustained workload, an estimate on the typical-only macro
# model: release 1.4's 800 MHz figure (Otter-CRE specification, section 12.9).
[[goal]]
figure = "power_mw"
max    = 30.5

# The outline's goal, die_area_um2 at most 10,750 um2, is in the locked limits.

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/repair32/src/tb/fakeregfile_64x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs, and the peak's and the repair's directed cases
# are part of them. The second random seed and the full count of every
# counter run here.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/repair32/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/repair32/src/tests/cases",
             "+test=saturate +cases=build/repair32/src/tests/cases"]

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
