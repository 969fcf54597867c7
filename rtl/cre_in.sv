// -----------------------------------------------------------------------------
// cre_in.sv : chunk input, framing, pacing and row unpacking
// -----------------------------------------------------------------------------

module cre_in (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [21:0]  s_axis_tuser,

  input  logic         enable,
  input  logic         abort_request,
  output logic         abort_free,
  output logic         abort_done,
  input  logic         pipeline_busy,

  output logic         lookup_valid,
  output logic [21:0]  lookup_user,
  input  logic         any_free,
  input  logic         probe_ok,

  output logic         accept_event,
  output logic         row_valid,
  output logic [1:0]   row_index,
  output logic [1:0]   row_format,
  output logic [127:0] row_elements,

  output logic         count_framing
);

  localparam logic [1:0] FORMAT_BF16     = 2'd0;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  // Every stream input goes straight to a flop. The beat registers load on the
  // registered ready alone, so the acceptance is known one cycle after its edge.
  logic         ready_q;
  logic         taken_q;
  logic         offer_q;
  logic         sideband_clk;
  logic [21:0]  user_q;
  logic         last_q;

  always_ff @(posedge clk) begin
    offer_q <= s_axis_tvalid;
  end

  // The sideband must also load in the one cycle in which ready is still high after
  // enable has fallen, or a beat accepted then keeps the previous tuser and tlast.
  cre_clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (enable | ready_q),
    .scan_en   (scan_en),
    .gated_clk (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    user_q <= s_axis_tuser;
    last_q <= s_axis_tlast;
  end

  assign s_axis_tready = ready_q;

  // two beat registers used in turn
  logic         load_pointer_q;
  logic [255:0] beat_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data_q;

    cre_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (ready_q & (load_pointer_q == b[0])),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= s_axis_tdata;
    end

    assign beat_q[b] = data_q;
  end

  // ===========================================================================
  // Beat classification
  // ===========================================================================

  logic       second_due_q;
  logic       discard_q;
  logic       accept;
  logic       first_beat;
  logic       second_beat;
  logic       discard_beat;
  logic [1:0] beat_format;
  logic       format_fp8;
  logic       format_reserved;
  logic       framing_error;

  assign accept       = offer_q & taken_q;
  assign first_beat   = accept & ~second_due_q & ~discard_q;
  assign second_beat  = accept & second_due_q;
  assign discard_beat = accept & ~second_due_q & discard_q;

  assign beat_format     = user_q[21:20];
  assign format_reserved = beat_format == FORMAT_RESERVED;
  assign format_fp8      = ~format_reserved & (beat_format != FORMAT_BF16);
  assign framing_error   = format_fp8 ? ~last_q : ((beat_format == FORMAT_BF16) & last_q);

  assign lookup_valid  = first_beat & ~framing_error;
  assign lookup_user   = user_q;
  assign accept_event  = accept;
  assign count_framing = (first_beat & framing_error) | (second_beat & ~last_q);

  // framing state
  logic second_due_next;
  logic discard_next;

  always_comb begin
    second_due_next = second_due_q;
    discard_next    = discard_q;
    if (second_beat) begin
      second_due_next = 1'b0;
      discard_next    = ~last_q;
    end
    else if (discard_beat) begin
      discard_next = ~last_q;
    end
    else if (first_beat) begin
      second_due_next = (beat_format == FORMAT_BF16) & ~last_q;
      discard_next    = (framing_error | format_reserved) & ~last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due_q <= 1'b0;
      discard_q    <= 1'b0;
    end
    else begin
      second_due_q <= second_due_next;
      discard_q    <= discard_next;
    end
  end

  // ===========================================================================
  // Row schedule
  // ===========================================================================

  // A beat's rows issue on the cycles right after its acceptance is seen, so row k of
  // a beat accepted at edge T is issued at edge T + 2 + k.
  logic       rows_first;
  logic       rows_second;
  logic       row_valid_q;
  logic [1:0] row_index_q;
  logic [1:0] row_stop_q;
  logic       row_beat_q;
  logic [1:0] chunk_format_q;

  assign rows_first  = first_beat & ~framing_error & ~format_reserved;
  assign rows_second = second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end
    else if (rows_first | rows_second) begin
      row_valid_q <= 1'b1;
    end
    else if (row_index_q == row_stop_q) begin
      row_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_first) begin
      row_index_q    <= 2'd0;
      row_stop_q     <= format_fp8 ? 2'd3 : 2'd1;
      row_beat_q     <= load_pointer_q;
      chunk_format_q <= beat_format;
    end
    else if (rows_second) begin
      row_index_q <= 2'd2;
      row_stop_q  <= 2'd3;
      row_beat_q  <= load_pointer_q;
    end
    else if (row_valid_q) begin
      row_index_q <= row_index_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer_q <= 1'b0;
    end
    else if (accept) begin
      load_pointer_q <= ~load_pointer_q;
    end
  end

  assign row_valid  = row_valid_q;
  assign row_index  = row_index_q;
  assign row_format = chunk_format_q;

  // element of each lane: BF16 rows hold 16 elements per beat, FP8 rows 32
  logic [255:0] row_beat;

  assign row_beat = beat_q[row_beat_q];

  for (genvar i = 0; i < 8; i++) begin : g_element
    always_comb begin
      if (chunk_format_q == FORMAT_BF16) begin
        row_elements[16*i +: 16] = row_beat[16*(8*row_index_q[0] + i) +: 16];
      end
      else begin
        row_elements[16*i +: 16] = {8'h00, row_beat[8*(8*row_index_q + i) +: 8]};
      end
    end
  end

  // ===========================================================================
  // Probe of a held first beat
  // ===========================================================================

  // With no free slot the offered first beat is searched without update. A hit, or a
  // beat that will be dropped anyway, lets it in. The result stands until acceptance,
  // because nothing else is accepted meanwhile and an abort waits for it.
  logic probe_valid;
  logic probe_hit_q;

  assign probe_valid = enable & offer_q & ~accept & ~second_due_q & ~discard_q & ~any_free
                     & ~probe_hit_q & ~abort_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit_q <= 1'b0;
    end
    else if (first_beat) begin
      probe_hit_q <= 1'b0;
    end
    else if (probe_valid & (probe_ok | framing_error | format_reserved)) begin
      probe_hit_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Ready stays high while no beat is offered. s_axis_tvalid reaches the ready flop
  // through one gate, the only input that is not registered first, so that ready falls
  // right after an acceptance; the acceptance itself is seen one cycle later. A first
  // beat follows the previous one by 4 cycles at least, and any beat with rows by 2.
  logic first_hold_q;
  logic first_allowed;
  logic ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_hold_q <= 1'b0;
    end
    else begin
      first_hold_q <= first_beat;
    end
  end

  assign first_allowed = ~first_beat & ~first_hold_q & (any_free | probe_hit_q)
                       & (~abort_request | probe_hit_q);

  always_comb begin
    if ((ready_q & s_axis_tvalid) | ~enable) begin
      ready_next = 1'b0;
    end
    else if (second_due_next) begin
      ready_next = 1'b1;
    end
    else if (discard_next) begin
      ready_next = ~abort_request;
    end
    else begin
      ready_next = first_allowed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      taken_q <= 1'b0;
    end
    else begin
      ready_q <= ready_next;
      taken_q <= ready_q;
    end
  end

  // ===========================================================================
  // Abort
  // ===========================================================================

  // The open slots of the collective are freed once no accepted beat has a row left
  // to write and no beat can be accepted at the next edge.
  logic abort_served_q;
  logic drained;

  assign drained    = ~ready_q & ~accept & ~second_due_q & ~row_valid_q & ~pipeline_busy
                    & ~probe_hit_q;
  assign abort_free = abort_request & ~abort_served_q & drained;
  assign abort_done = abort_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_served_q <= 1'b0;
    end
    else if (!abort_request) begin
      abort_served_q <= 1'b0;
    end
    else if (abort_free) begin
      abort_served_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((rows_first | rows_second) && row_valid_q && (row_index_q != row_stop_q)))
        else $error("cre_in: beat accepted before the previous beat's rows were issued");
    end
  end

endmodule
