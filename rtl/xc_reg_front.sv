// Register clock half of the register port: pin registers and handshake state.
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

  logic take;                            // open request's acknowledge taken at this edge

  assign take = request && acknowledge_sync && core_ready_sync;

  // REQUEST TO THE CORE
  // The request falls as soon as its acknowledge is taken, so the core never sees it
  // again after a reset of its own. A new request waits for the previous core
  // acknowledge to fall, so that no earlier acknowledge is taken for it.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && !reg_ack && !take && (request || !acknowledge_sync);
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
  // Once raised, reg_ack and its data are held until reg_req falls, whatever
  // a core reset does meanwhile.
  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req && (reg_ack || take);
      if (take) begin
        reg_rdata <= core_rdata;
      end else if (!(reg_ack && reg_req)) begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
