# ------------------------------------------------------------------------------
# otter_cre_repair_800.toml : sign-off configuration of release 1.7, 800 MHz part
# ------------------------------------------------------------------------------

include = "signoff/otter_cre.limits.toml"
design  = "build/repair/src_800/design.json"
patience = 3

# Release 1.7 is release 1.4's function with the input unit repaired, laid
# out again with release 1.4's settings in release 1.0's outline and pins.
# The same layout is the 800 MHz part, with release 1.0's limits and
# constraints and a design description at 1.25 ns.
[files]
synth = "build/repair/synth/otter_cre.v"
def   = "build/repair/final/otter_cre.def"
gds   = "build/repair/final/otter_cre.gds"

# ==============================================================================
# Goals
# ==============================================================================

# Power at the sustained workload, an estimate on the typical-only macro
# model: at least half of the macros' clock-pin power saved, less the gates'
# own power (Otter-CRE specification, section 9.7.5), as in release 1.4.
[[goal]]
figure = "power_mw"
max    = 46.5

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/repair/src_800/tb/fakeregfile_128x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs. The copy's design description gives the E5M2
# saturation run the place of the second random seed, which runs here, with
# the full count of every counter to 16'hFFFF.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/repair/src_800/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/repair/src_800/tests/cases",
             "+test=saturate +cases=build/repair/src_800/tests/cases"]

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
