// Output FIFO of four outbound transfers with the issue credits.
module xc_output_fifo (
  input  logic         clk,
  input  logic         rst_n,              // registered partition reset
  input  logic         push,
  input  logic         push_round,
  input  logic [131:0] push_data,
  output logic         credit,             // a transfer may be issued at the next edge
  input  logic         issue,
  output logic [131:0] tx_data,
  output logic         tx_valid,
  output logic         tx_round,
  input  logic         tx_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_round;
  logic [DEPTH-1:0][131:0]  entry_data;
  logic                     pop;
  logic [DEPTH-1:0]         shifted_valid;
  logic [DEPTH-1:0]         load;
  logic [2:0]               credit_count;

  assign pop = entry_valid[0] & tx_ready;
  assign tx_valid = entry_valid[0];
  assign tx_round = entry_round[0];
  assign tx_data = entry_data[0];

  // SHIFT AND LOAD
  // Entry 0 drives the pins. A pop shifts every entry down, and a push fills the
  // lowest entry that is free after the shift.
  always_comb begin
    shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
    for (int e = 0; e < DEPTH; e++) begin
      if (e == 0) begin
        load[e] = push & ~shifted_valid[0];
      end else begin
        load[e] = push & shifted_valid[e-1] & ~shifted_valid[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load[e]) begin
        entry_data[e] <= push_data;
        entry_round[e] <= push_round;
      end else if (pop && e < DEPTH - 1) begin
        entry_data[e] <= entry_data[e+1];
        entry_round[e] <= entry_round[e+1];
      end
    end
  end

  // CREDITS
  // The credit flag is a flop of its own, because the issue decision fans out to
  // the whole adaptation loop.
  logic [2:0] credit_following;

  assign credit_following = credit_count - 3'(issue) + 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'(DEPTH);
      credit <= 1'b1;
    end else begin
      credit_count <= credit_following;
      credit <= credit_following != 3'd0;
    end
  end

endmodule
