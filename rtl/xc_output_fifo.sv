// Output FIFO of four outbound transfers with the issue credits.
module xc_output_fifo (
  input  logic         clk,
  input  logic         rst_n,              // registered partition reset
  input  logic         rst_pin_n,          // partition reset ahead of its register
  input  logic         push,
  input  logic         push_round,
  input  logic [131:0] push_data,
  output logic         issue_allowed,      // credit left and out of reset: a transfer is issued
  output logic         issue_next,         // issue_allowed at the next edge
  output logic [131:0] tx_data,
  output logic         tx_valid,
  output logic         tx_round,
  input  logic         tx_ready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]         entry_round;
  logic [DEPTH-1:0][131:0]  entry_data;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               fill;
  logic                     pop;
  logic [2:0]               credit_count;

  assign tx_valid = fill != 3'd0;
  assign tx_round = entry_round[read_pointer];
  assign tx_data = entry_data[read_pointer];
  assign pop = tx_valid & tx_ready;

  // RING OF ENTRIES
  // A push writes one entry and a pop only moves the read pointer, so the entries'
  // enables do not wait for the shim's late ready.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
    end
  end

  // The round marks are reset, so that tx_round is known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_round <= '0;
    end else if (push) begin
      entry_round[write_pointer] <= push_round;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // CREDITS
  // The issue permission is a flop of its own, taken from the reset pin rather than
  // the reset register, because it fans out to the whole adaptation loop.
  logic [2:0] credit_following;

  assign credit_following = credit_count - 3'(issue_allowed) + 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'(DEPTH);
    end else begin
      credit_count <= credit_following;
    end
  end

  // The loop selects its next slot information by this value one edge ahead of it.
  assign issue_next = rst_pin_n & (!rst_n | (credit_following != 3'd0));

  always_ff @(posedge clk) begin
    issue_allowed <= issue_next;
  end

endmodule
