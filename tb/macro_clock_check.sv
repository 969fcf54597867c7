// -----------------------------------------------------------------------------
// macro_clock_check.sv : gated macro clocks and BF16 beat gaps
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

package macro_clock_totals;

  localparam int READ  = 0;
  localparam int WRITE = 1;

  // failures printed, over all macros
  localparam int SHOWN = 10;

  longint edges    [2] = '{0, 0};
  longint accesses [2] = '{0, 0};
  longint missed   [2] = '{0, 0};
  longint stray    [2] = '{0, 0};
  int     reported     = 0;

endpackage

// One macro clock pin against its enable. A window runs from one falling edge
// of the core clock to the next, so it holds exactly one rising edge of the
// core clock and of any clock gated from it. The enable is sampled at the
// falling edge that opens the window, because every macro enable comes from
// core clock registers and is settled by then.
module macro_clock_port #(
  parameter int    PORT   = macro_clock_totals::READ,
  parameter string CLOCK  = "rclk",
  parameter string ENABLE = "ren_in"
) (
  input wire core_clk,
  input wire macro_clk,
  input wire enable
);

  import macro_clock_totals::*;

  bit due    = 1'b0;
  bit judged = 1'b0;
  int seen   = 0;

  always @(posedge macro_clk)
    if (macro_clk === 1'b1) begin
      seen++;
      edges[PORT]++;
    end

  always @(negedge core_clk) begin
    if (judged) begin
      if (due)
        accesses[PORT]++;
      if (due && seen == 0) begin
        missed[PORT]++;
        if (reported < SHOWN)
          $error("no %s edge in a core cycle with %s high", CLOCK, ENABLE);
        reported++;
      end
      else if (!due && seen > 0) begin
        stray[PORT]++;
        if (reported < SHOWN)
          $error("%s edge in a core cycle with %s low", CLOCK, ENABLE);
        reported++;
      end
      else if (seen > 1) begin
        stray[PORT] += seen - 1;
        if (reported < SHOWN)
          $error("%0d %s edges in one core cycle", seen, CLOCK);
        reported++;
      end
    end

    // an unknown enable before reset is not judged
    judged = !$isunknown(enable);
    due    = (enable === 1'b1);
    seen   = 0;
  end

endmodule

// Bound into every macro, of the RTL and of the netlists. The core clock is
// taken from the testbench, because a netlist's macro sees only gated clocks.
module macro_clock_check (
  input wire rclk,
  input wire wclk,
  input wire ren_in,
  input wire wen_in
);

  macro_clock_port #(
    .PORT   (macro_clock_totals::READ),
    .CLOCK  ("rclk"),
    .ENABLE ("ren_in")
  ) u_read (
    .core_clk  (otter_cre_tb.clk),
    .macro_clk (rclk),
    .enable    (ren_in)
  );

  macro_clock_port #(
    .PORT   (macro_clock_totals::WRITE),
    .CLOCK  ("wclk"),
    .ENABLE ("wen_in")
  ) u_write (
    .core_clk  (otter_cre_tb.clk),
    .macro_clk (wclk),
    .enable    (wen_in)
  );

endmodule

// BF16 chunks whose second beat follows a cycle with s_axis_tvalid low after
// the first beat was accepted. Framing follows the input's rules, so a beat
// discarded after a framing error or a format 3 chunk opens no chunk.
module bf16_gap_monitor (
  input wire        clk,
  input wire        rst_n,
  input wire        s_axis_tvalid,
  input wire        s_axis_tready,
  input wire        s_axis_tlast,
  input wire [21:0] s_axis_tuser
);

  import macro_clock_totals::*;

  localparam int FIRST   = 0;
  localparam int SECOND  = 1;
  localparam int DISCARD = 2;

  int     state      = FIRST;
  bit     gap        = 1'b0;
  longint chunks     = 0;
  longint gap_chunks = 0;

  always @(posedge clk) begin : framing
    bit taken;
    taken = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);

    if (rst_n !== 1'b1)
      state = FIRST;
    else if (state == SECOND && !taken) begin
      if (s_axis_tvalid !== 1'b1)
        gap = 1'b1;
    end
    else if (taken) begin
      case (state)
        SECOND: begin
          chunks++;
          if (gap)
            gap_chunks++;
          state = s_axis_tlast ? FIRST : DISCARD;
        end

        DISCARD: begin
          if (s_axis_tlast)
            state = FIRST;
        end

        default: begin
          if (s_axis_tuser[21:20] == 2'd0 && !s_axis_tlast) begin
            gap   = 1'b0;
            state = SECOND;
          end
          else if (!s_axis_tlast)
            state = DISCARD;
        end
      endcase
    end
  end

  // Printed at the end of the run, after the verdict, so that the verdict
  // stays the bench's last line.
  final begin
    $display("macro clocks: read edges %0d, reads %0d, missed reads %0d, stray read edges %0d, write edges %0d, writes %0d, missed writes %0d, stray write edges %0d",
             edges[READ], accesses[READ], missed[READ], stray[READ],
             edges[WRITE], accesses[WRITE], missed[WRITE], stray[WRITE]);
    $display("BF16 chunks with a gap between beats: %0d of %0d", gap_chunks, chunks);
  end

endmodule

bind fakeregfile_128x64 macro_clock_check u_macro_clock_check (
  .rclk   (rclk),
  .wclk   (wclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);

bind otter_cre bf16_gap_monitor u_bf16_gap_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tuser  (s_axis_tuser)
);
