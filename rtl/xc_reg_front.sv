// Register clock half of the register port: pin registers and acknowledge.
module xc_reg_front (
  input  logic        reg_clk,
  input  logic        reset_n,           // front end reset, synchronous
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,           // to the core synchronizer
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_sync,  // core acknowledge after two stages
  input  logic        core_ready_sync,   // core out of reset after two stages
  input  logic [31:0] core_rdata         // stable while the core acknowledges
);

  logic acknowledged;

  // REQUEST INPUT REGISTER
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // HELD ADDRESS AND DATA
  // Loaded while no request is open, so they freeze at the edge that raises
  // the request and stay stable for the core across the crossing.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE OUTPUT REGISTER
  assign acknowledged = acknowledge_sync && core_ready_sync;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledged;
      reg_rdata <= acknowledged ? core_rdata : '0;
    end
  end

endmodule
