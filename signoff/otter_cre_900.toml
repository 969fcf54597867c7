# ------------------------------------------------------------------------------
# otter_cre_900.toml : sign-off configuration of release 1.2, 900 MHz grade
# ------------------------------------------------------------------------------

include = "signoff/otter_cre_900.limits.toml"
design  = "build/g900/src/design.json"
patience = 3

# Release 1.2 is release 1.1's function laid out again at 900 MHz in release
# 1.0's outline and pins. Its sources are the patched copy that make builds in
# the grade's own folder, with the core clock at 1.111 ns.
[files]
synth = "build/g900/synth/otter_cre.v"
def   = "build/g900/final/otter_cre.def"
gds   = "build/g900/final/otter_cre.gds"

# ==============================================================================
# Macro
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/g900/src/tb/fakeregfile_128x64.v"]

# ==============================================================================
# Bench
# ==============================================================================

# A bench takes twelve runs. The copy's design description gives the E5M2
# saturation run the place of the second random seed, which runs here.
[[extra_bench]]
top       = "otter_cre_tb"
files     = ["build/g900/src/tb/otter_cre_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=random +seed=2 +cases=build/g900/src/tests/cases"]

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
