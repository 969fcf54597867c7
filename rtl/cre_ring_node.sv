// -----------------------------------------------------------------------------
// cre_ring_node.sv : register ring node and request handshake
// -----------------------------------------------------------------------------

module cre_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [15:0] ack_rdata,
  input  logic [1:0]  ack_status
);

  // ===========================================================================
  // Frame fields
  // ===========================================================================

  localparam logic [3:0] KIND_READ_REQUEST   = 4'h1;
  localparam logic [3:0] KIND_WRITE_REQUEST  = 4'h2;
  localparam logic [3:0] KIND_READ_RESPONSE  = 4'h9;
  localparam logic [3:0] KIND_WRITE_RESPONSE = 4'hA;
  localparam logic [1:0] STATUS_CORE_RESET   = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK,
    RESPOND
  } access_state_t;

  access_state_t state_q;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic ring_reset_n;
  logic core_active;
  logic ack_seen;

  cre_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  cre_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (core_active)
  );

  cre_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // ===========================================================================
  // Input pipeline
  // ===========================================================================

  // The two input stages have no reset and match the two flops of the reset
  // synchronizer, so a word is ignored exactly when ring_rst_n was low at the edge
  // that sampled it. A frame sent in the first cycle after the reset is kept.
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        word_valid_q;
  logic [15:0] word_data_q;

  always_ff @(posedge ring_clk) begin
    in_valid_q   <= ring_in_valid;
    in_data_q    <= ring_in_data;
    word_valid_q <= in_valid_q;
    word_data_q  <= in_data_q;
  end

  // word position within its frame
  logic [1:0] position_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      position_q <= 2'd0;
    end
    else if (word_valid_q && position_q != 2'd2) begin
      position_q <= position_q + 2'd1;
    end
    else begin
      position_q <= 2'd0;
    end
  end

  // ===========================================================================
  // Header decode
  // ===========================================================================

  logic [3:0] word_kind;
  logic [3:0] word_status;
  logic [7:0] word_hop;
  logic       word_live;
  logic       header;
  logic       request_header;
  logic       own_header;
  logic       forward_header;

  assign word_kind      = word_data_q[15:12];
  assign word_status    = word_data_q[11:8];
  assign word_hop       = word_data_q[7:0];
  assign word_live      = word_valid_q & ring_reset_n;
  assign header         = word_live & (position_q == 2'd0);
  assign request_header = header & ((word_kind == KIND_READ_REQUEST) | (word_kind == KIND_WRITE_REQUEST));
  assign own_header     = request_header & (word_hop == 8'd0);
  assign forward_header = request_header & (word_hop != 8'd0);

  // frame ownership, decided on the header
  // A request for this node that arrives while it still holds an access is taken
  // off the ring and discarded, because the node holds one access at a time.
  logic own_frame_q;
  logic capture_frame_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      own_frame_q     <= 1'b0;
      capture_frame_q <= 1'b0;
    end
    else if (header) begin
      own_frame_q     <= own_header;
      capture_frame_q <= own_header & (state_q == IDLE);
    end
  end

  logic own_body;
  logic capture_header;
  logic capture_address;
  logic capture_data;

  assign own_body        = word_live & (position_q != 2'd0) & own_frame_q;
  assign capture_header  = own_header & (state_q == IDLE);
  assign capture_address = word_live & (position_q == 2'd1) & capture_frame_q;
  assign capture_data    = word_live & (position_q == 2'd2) & capture_frame_q;

  // ===========================================================================
  // Request registers
  // ===========================================================================

  logic request_load;
  logic request_clk;

  assign request_load = capture_header | capture_address | capture_data;

  cre_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  logic        write_q;
  logic [15:0] address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge request_clk) begin
    if (capture_header) begin
      write_q <= (word_kind == KIND_WRITE_REQUEST);
    end
    if (capture_address) begin
      address_q <= word_data_q;
    end
    if (capture_data) begin
      write_data_q <= word_data_q;
    end
  end

  assign req_write = write_q;
  assign req_addr  = address_q;
  assign req_wdata = write_data_q;

  // ===========================================================================
  // Access control
  // ===========================================================================

  // Address and data settle one cycle before req rises. The response is taken
  // from ack_rdata and ack_status once ack_seen is high, while the core holds them.
  logic       req_q;
  logic [1:0] response_index_q;
  logic       response_load;
  logic       response_last;

  assign response_load = ((state_q == PENDING) & ~core_active) | ((state_q == WAIT_ACK) & (~core_active | ack_seen));
  assign response_last = (response_index_q == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
    end
    else begin
      unique case (state_q)
        IDLE: begin
          if (capture_data) begin
            state_q <= PENDING;
          end
        end
        PENDING: begin
          if (!core_active) begin
            state_q <= RESPOND;
          end
          else if (!ack_seen) begin
            req_q   <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_active || ack_seen) begin
            req_q   <= 1'b0;
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_last) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign req = req_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || state_q != RESPOND || response_last) begin
      response_index_q <= 2'd0;
    end
    else begin
      response_index_q <= response_index_q + 2'd1;
    end
  end

  // ===========================================================================
  // Response registers
  // ===========================================================================

  logic response_clk;

  cre_clock_gate u_response_gate (
    .clk       (ring_clk),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // A core in reset answers with status 1 and data 0.
  logic [1:0]  response_status_q;
  logic [15:0] response_data_q;

  always_ff @(posedge response_clk) begin
    if (!core_active) begin
      response_status_q <= STATUS_CORE_RESET;
      response_data_q   <= 16'd0;
    end
    else begin
      response_status_q <= ack_status;
      response_data_q   <= ack_rdata;
    end
  end

  // ===========================================================================
  // Output stage
  // ===========================================================================

  logic        pass_valid;
  logic [15:0] pass_data;
  logic [3:0]  response_kind;
  logic        out_valid_next;
  logic [15:0] out_data_next;

  assign pass_valid    = word_live & ~own_header & ~own_body;
  assign pass_data     = forward_header ? {word_kind, word_status, word_hop - 8'd1} : word_data_q;
  assign response_kind = write_q ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE;

  // idle words carry zero
  always_comb begin
    out_valid_next = 1'b0;
    out_data_next  = 16'd0;
    if (state_q == RESPOND) begin
      out_valid_next = 1'b1;
      unique case (response_index_q)
        2'd0:    out_data_next = {response_kind, 2'b00, response_status_q, 8'd0};
        2'd1:    out_data_next = address_q;
        default: out_data_next = response_data_q;
      endcase
    end
    else if (pass_valid) begin
      out_valid_next = 1'b1;
      out_data_next  = pass_data;
    end
  end

  logic        out_valid_q;
  logic [15:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid_q <= 1'b0;
    end
    else begin
      out_valid_q <= out_valid_next;
    end
    out_data_q <= out_data_next;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // The ring carries one transaction at a time, so no frame passes while the
  // node sends its response.
  response_without_passing_frame: assert property (
    @(posedge ring_clk) disable iff (ring_reset_n !== 1'b1)
    (state_q == RESPOND) |-> !pass_valid
  ) else $error("frame passing during own response");

endmodule
