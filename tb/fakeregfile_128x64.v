// -----------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the 128 x 64 register file macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  wire collision = wen_in & (waddr_in == raddr_in);

  // masked write, an unknown enable spoils the word
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= {64{1'bx}};
    end
  end

  // registered read, held until the next read
  // A read of the word written at the same edge returns the stored word inverted, so a
  // bench comparing results sees the collision without the simulation being stopped.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~memory[raddr_in];
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
