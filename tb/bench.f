// -----------------------------------------------------------------------------
// bench.f : file list of the top-level testbench
// -----------------------------------------------------------------------------
tb/cells/ICGx1_ASAP7_75t_L.v
tb/fakeregfile_128x64.v
rtl/cre_clock_gate.sv
rtl/cre_sync.sv
rtl/cre_reset_sync.sv
rtl/cre_sram_1r1w.sv
rtl/cre_upcast.sv
rtl/cre_fp32_add.sv
rtl/cre_lane.sv
rtl/cre_round.sv
rtl/cre_in.sv
rtl/cre_slot_table.sv
rtl/cre_row_issue.sv
rtl/cre_send.sv
rtl/cre_regs.sv
rtl/cre_ring_node.sv
rtl/otter_cre.sv
tb/otter_cre_tb.sv
