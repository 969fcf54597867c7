// -----------------------------------------------------------------------------
// cre_regs.sv : configuration, status and counter registers
// -----------------------------------------------------------------------------

module cre_regs #(
  parameter int SLOTS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack,
  output logic [15:0] ack_rdata,
  output logic [1:0]  ack_status,

  output logic        enable,
  output logic [79:0] expected_counts,
  output logic        abort_request,
  output logic [3:0]  abort_collective,
  output logic [5:0]  slot_select,
  input  logic        abort_done,
  input  logic        count_accepted,
  input  logic        count_sent,
  input  logic        count_dropped,
  input  logic        count_framing,
  input  logic [6:0]  open_slots,
  input  logic        table_full,
  input  logic [47:0] slot_info
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int SELECT_CONFIG     = 0;
  localparam int SELECT_CONTROL    = 1;
  localparam int SELECT_ABORT      = 2;
  localparam int SELECT_STATUS     = 3;
  localparam int SELECT_COUNTER    = 4;
  localparam int SELECT_COLLECTIVE = 8;
  localparam int SELECT_SLOT       = 9;
  localparam int SELECTS           = 10;

  localparam int COUNTERS = 4;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  localparam logic [6:0] SLOT_COUNT = 7'(SLOTS);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    EXECUTE,
    ABORT_WAIT,
    RESPOND
  } access_state_t;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic ring_active;
  logic request_seen;
  logic handshake_reset_n;

  cre_sync u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_active)
  );

  cre_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (request_seen)
  );

  // either reset clears the handshake
  assign handshake_reset_n = rst_n & ring_active;

  // ===========================================================================
  // Access control
  // ===========================================================================

  // A new access waits while an abort is pending, which can outlive its own
  // access after a ring reset.
  access_state_t state_q;
  logic          ack_q;
  logic          request_start;
  logic          execute_write;
  logic          abort_write;
  logic          table_write;
  logic          control_write;
  logic          abort_request_q;

  assign request_start = (state_q == IDLE) & request_seen & ~abort_request_q;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      state_q <= IDLE;
      ack_q   <= 1'b0;
    end
    else begin
      unique case (state_q)
        IDLE: begin
          if (request_start) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          state_q <= EXECUTE;
        end
        EXECUTE: begin
          if (abort_write) begin
            state_q <= ABORT_WAIT;
          end
          else begin
            state_q <= RESPOND;
            ack_q   <= 1'b1;
          end
        end
        ABORT_WAIT: begin
          if (abort_done) begin
            state_q <= RESPOND;
            ack_q   <= 1'b1;
          end
        end
        RESPOND: begin
          if (!request_seen) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          ack_q   <= 1'b0;
        end
      endcase
    end
  end

  assign ack = ack_q;

  // ===========================================================================
  // Address decode
  // ===========================================================================

  // Address and data are held by the ring node while req is high, so they are
  // sampled here only after the synchronized request.
  logic [SELECTS-1:0] select_next;
  logic [SELECTS-1:0] select_q;
  logic [3:0]         index_q;
  logic               write_q;
  logic [5:0]         slot_select_q;

  always_comb begin
    select_next = '0;
    select_next[SELECT_CONFIG]     = (req_addr == 16'h0000);
    select_next[SELECT_CONTROL]    = (req_addr == 16'h0001);
    select_next[SELECT_ABORT]      = (req_addr == 16'h0002);
    select_next[SELECT_STATUS]     = (req_addr == 16'h0003);
    select_next[SELECT_COUNTER+0]  = (req_addr == 16'h0004);
    select_next[SELECT_COUNTER+1]  = (req_addr == 16'h0005);
    select_next[SELECT_COUNTER+2]  = (req_addr == 16'h0006);
    select_next[SELECT_COUNTER+3]  = (req_addr == 16'h0007);
    select_next[SELECT_COLLECTIVE] = (req_addr[15:4] == 12'h001);
    select_next[SELECT_SLOT]       = (req_addr[15:8] == 8'h01) & ({1'b0, req_addr[7:2]} < SLOT_COUNT);
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      select_q      <= select_next;
      index_q       <= req_addr[3:0];
      write_q       <= req_write;
      slot_select_q <= req_addr[7:2];
    end
  end

  assign slot_select = slot_select_q;

  assign execute_write = (state_q == EXECUTE) & write_q;
  assign abort_write   = execute_write & select_q[SELECT_ABORT];
  assign table_write   = execute_write & select_q[SELECT_COLLECTIVE];
  assign control_write = execute_write & select_q[SELECT_CONTROL];

  // ===========================================================================
  // Control and abort
  // ===========================================================================

  logic       enable_q;
  logic [3:0] abort_collective_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end
    else if (control_write) begin
      enable_q <= req_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_request_q <= 1'b0;
    end
    else if (abort_write) begin
      abort_request_q <= 1'b1;
    end
    else if (abort_done) begin
      abort_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_write) begin
      abort_collective_q <= req_wdata[3:0];
    end
  end

  assign enable           = enable_q;
  assign abort_request    = abort_request_q;
  assign abort_collective = abort_collective_q;

  // ===========================================================================
  // Collective table
  // ===========================================================================

  logic       table_clk;
  logic [4:0] expected_q [16];

  cre_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int collective = 0; collective < 16; collective++) begin
      if (!rst_n) begin
        expected_q[collective] <= 5'd0;
      end
      else if (table_write && index_q == 4'(collective)) begin
        expected_q[collective] <= req_wdata[4:0];
      end
    end
  end

  always_comb begin
    for (int collective = 0; collective < 16; collective++) begin
      expected_counts[5*collective +: 5] = expected_q[collective];
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================

  // An event in the cycle of a clearing write is counted after the clear.
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0]         counter_value [COUNTERS];

  assign counter_event = {count_framing, count_dropped, count_sent, count_accepted};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_q;

    assign counter_clear[counter] = execute_write & select_q[SELECT_COUNTER+counter];

    cre_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_event[counter] | counter_clear[counter] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= 16'd0;
      end
      else if (counter_clear[counter]) begin
        count_q <= {15'd0, counter_event[counter]};
      end
      else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign counter_value[counter] = count_q;
  end

  // ===========================================================================
  // Slot readback
  // ===========================================================================

  // slot_info is a wide mux in the slot table, so it gets a cycle of its own.
  logic        slot_load;
  logic        slot_clk;
  logic [47:0] slot_info_q;

  assign slot_load = (state_q == LOOKUP) & select_q[SELECT_SLOT];

  cre_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_info_q <= slot_info;
  end

  // ===========================================================================
  // Read data and response
  // ===========================================================================

  logic [15:0] read_data;
  logic [15:0] slot_word;
  logic        mapped;

  always_comb begin
    unique case (index_q[1:0])
      2'd0:    slot_word = slot_info_q[15:0];
      2'd1:    slot_word = slot_info_q[31:16];
      2'd2:    slot_word = slot_info_q[47:32];
      default: slot_word = 16'd0;
    endcase
  end

  always_comb begin
    read_data = 16'd0;
    if (select_q[SELECT_CONFIG]) begin
      read_data = {9'd0, SLOT_COUNT};
    end
    if (select_q[SELECT_CONTROL]) begin
      read_data = {15'd0, enable_q};
    end
    if (select_q[SELECT_STATUS]) begin
      read_data = {7'd0, table_full, 1'b0, open_slots};
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (select_q[SELECT_COUNTER+counter]) begin
        read_data = counter_value[counter];
      end
    end
    if (select_q[SELECT_COLLECTIVE]) begin
      read_data = {11'd0, expected_q[index_q]};
    end
    if (select_q[SELECT_SLOT]) begin
      read_data = slot_word;
    end
  end

  // Writes echo their data, and an unmapped address answers with data 0.
  logic        response_load;
  logic        response_clk;
  logic [15:0] response_data_q;
  logic [1:0]  response_status_q;

  assign mapped        = |select_q;
  assign response_load = (state_q == EXECUTE);

  cre_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!mapped) begin
      response_status_q <= STATUS_UNMAPPED;
      response_data_q   <= 16'd0;
    end
    else if (write_q) begin
      response_status_q <= STATUS_OK;
      response_data_q   <= req_wdata;
    end
    else begin
      response_status_q <= STATUS_OK;
      response_data_q   <= read_data;
    end
  end

  assign ack_rdata  = response_data_q;
  assign ack_status = response_status_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  abort_done_while_requested: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    abort_done |-> abort_request_q
  ) else $error("abort_done without a pending abort");

endmodule
