# ------------------------------------------------------------------------------
# otter_cre_900.limits.toml : sign-off limits of the 900 MHz speed grade
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Sign-off reads this figure as the planned size and bounds the synthesized
# cells at 1.5 times it. It is twice the 28,000 cells of the netlist frozen at
# SLOTS = 64, the largest value allowed, since synthesis settings alone move the
# count by half.
cells = 56000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# 2.5 mW per macro at full rate of the 800 MHz grade, scaled to 900 MHz
[power]
macro_mw.fakeregfile_128x64 = 2.82

# ==============================================================================
# Clocks
# ==============================================================================

# Core clock of the speed grade: 900 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ==============================================================================
# Ports
# ==============================================================================

# The receive parser and transmit scheduler keep their 800 MHz output and
# input delays in ns, so the block's share of each stream path shrinks with
# the period.

# Chunk input, west edge
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Result output, east edge
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Register ring, south edge
[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan, south edge
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports that are timed in func mode get half the core period.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Stream ports that are timed in shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ==============================================================================
# Goals
# ==============================================================================

# Sustained workload: one chunk every 4 cycles, with no input stall
[[goal]]
figure = "bench_chunk_interval_cycles"
max    = 4.0

[[goal]]
figure = "bench_input_stall_cycles"
max    = 0

# Outline and pins of the 800 MHz grade, so that either grade drops into the
# same place at the top: die 114.48 x 114.48 um
[[goal]]
figure = "die_area_um2"
max    = 13106
