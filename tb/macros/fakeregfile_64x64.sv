// Simulation model of the 64x64 1R1W register file macro, with the LEF pin names.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // The model compares both ports at the read edge, so it assumes that one clock drives rclk and wclk.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in === 1'b1 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // COLLISION CHECK
  // Armed at the first edge with both enables low, so that a start from any state is
  // not judged before the reset has reached the enables.
  logic armed = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      armed <= 1'b1;
    end
    assert (!(armed && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in))
      else $error("fakeregfile_64x64: read and write of word %0d at one edge", raddr_in);
  end

endmodule
