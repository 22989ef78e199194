// Fabric round counter with the round and swap markers for partitions and planes.
module xc_round_timer
  import xc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              swap_request,  // accepted commit, one cycle
  output logic [PORTS-1:0]  fab_round,     // partition pins
  output logic [PORTS-1:0]  fab_swap,
  output logic [PLANES-1:0] plane_start,   // high in the cycle ending at E(F)
  output logic [PLANES-1:0] plane_swap,
  output logic              swap_taken     // high in the cycle after E(Fs)
);

  logic [3:0] phase;          // middle cycle t of the last edge
  logic       round_mark;
  logic       swap_mark;
  logic       swap_pending;
  logic       swap_next;      // the round after the next marker is the swap round

  // FABRIC CYCLE
  // Reset holds the phase at 0 until R+2, which puts E(0) at R+16.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (phase == 4'(CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // SWAP SCHEDULING
  // A request is taken for round F only if it was pending after E(F)-7, which
  // places the swap round at least eight cycles after the end of the check.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      swap_next <= 1'b0;
    end else begin
      if (swap_request) begin
        swap_pending <= 1'b1;
      end
      if (phase == 4'(CYCLES - 7) && swap_pending) begin
        swap_pending <= 1'b0;
        swap_next <= 1'b1;
      end
      if (phase == 4'(CYCLES - 1)) begin
        swap_next <= 1'b0;
      end
    end
  end

  // MARKERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_mark <= 1'b0;
      swap_mark <= 1'b0;
      plane_start <= '0;
      plane_swap <= '0;
      swap_taken <= 1'b0;
    end else begin
      round_mark <= phase == 4'(CYCLES - 5);
      swap_mark <= phase == 4'(CYCLES - 5) && swap_next;
      plane_start <= {PLANES{phase == 4'(CYCLES - 2)}};
      plane_swap <= {PLANES{phase == 4'(CYCLES - 2) && swap_next}};
      swap_taken <= phase == 4'(CYCLES - 1) && swap_next;
    end
  end

  // PARTITION PIN REGISTERS
  // One register per partition, placed beside it, so every partition sees the
  // markers after the same number of stages.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fab_round <= '0;
      fab_swap <= '0;
    end else begin
      fab_round <= {PORTS{round_mark}};
      fab_swap <= {PORTS{swap_mark}};
    end
  end

endmodule
