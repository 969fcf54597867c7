# ------------------------------------------------------------------------------
# func.sdc : functional mode constraints of otter_cre
# ------------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ==============================================================================
# Clocks
# ==============================================================================

# A speed grade sets its own core period before it reads this file.
if {![info exists core_period]} {
  set core_period 1250
}
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# The layout flow sets scan_en_free and reads this file through flow.sdc,
# so that placement and repair see the shift paths as well.
if {![info exists ::scan_en_free]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so its arcs get twice the
# margin of the cells, and its setup and hold checks are raised by the same 10%.
set macro_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ==============================================================================
# Port budgets
# ==============================================================================

# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chunk input, west edge
set chunk_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set chunk_out [get_ports s_axis_tready]
set_input_delay  {*}$core_outside -max 560 $chunk_in
set_input_delay  {*}$core_outside -min 0   $chunk_in
set_output_delay {*}$core_outside -max 560 $chunk_out
set_output_delay {*}$core_outside -min 0   $chunk_out

# Result output, east edge
set result_in  [get_ports m_axis_tready]
set result_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$core_outside -max 500 $result_in
set_input_delay  {*}$core_outside -min 0   $result_in
set_output_delay {*}$core_outside -max 500 $result_out
set_output_delay {*}$core_outside -min 0   $result_out

# Register ring, south edge
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 5000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 5000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# Scan, south edge: chains 0 to 7 in clk, chain 8 in ring_clk, half a period each
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0                           $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0                           $core_scan_out
set_input_delay  {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0                           [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0                           [get_ports {scan_out[8]}]

# ==============================================================================
# Asynchronous inputs and crossings
# ==============================================================================

# Each reset is asynchronous and reaches only the first stage of reset
# synchronizers. It is bounded to one period of its own clock, from a port delay
# of half that period, and hold is not checked.
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_outside -min 0                           [get_ports rst_n]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0                           [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring node and the register file exchange a four-phase handshake. Request
# and acknowledge pass two-flop synchronizers while address and data are held, so
# every crossing is bounded to one core period and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
