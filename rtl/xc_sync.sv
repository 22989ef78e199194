// Two-stage synchronizer for a level crossing into the clock of its flip-flops.
module xc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_meta;   // may go metastable

  always_ff @(posedge clk) begin
    stage_meta <= data_in;
    data_out <= stage_meta;
  end

endmodule
