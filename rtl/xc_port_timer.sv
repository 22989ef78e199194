// Fabric time of the partition, aligned to the round marker of the round timer.
module xc_port_timer (
  input  logic       clk,
  input  logic       rst_n,              // registered partition reset
  input  logic       fab_round,
  input  logic       fab_swap,
  output logic [3:0] fabric_cycle,       // t of the cycle ending at E(F) + t
  output logic [3:0] fabric_cycle_next,  // fabric_cycle after the next edge
  output logic       fabric_run,
  output logic       swap_next,          // high in the cycle ending at E(Fs) - 1
  output logic       swap_now            // high in the cycle ending at E(Fs)
);

  logic round_marker;
  logic swap_marker;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_marker <= 1'b0;
      swap_marker <= 1'b0;
    end else begin
      round_marker <= fab_round;
      swap_marker <= fab_round & fab_swap;
    end
  end

  assign swap_next = swap_marker;

  // CYCLE COUNT
  always_comb begin
    if (!rst_n || round_marker || fabric_cycle == 4'(xc_pkg::CYCLES - 1)) begin
      fabric_cycle_next = '0;
    end else begin
      fabric_cycle_next = fabric_cycle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    fabric_cycle <= fabric_cycle_next;
    if (!rst_n) begin
      fabric_run <= 1'b0;
      swap_now <= 1'b0;
    end else begin
      swap_now <= swap_marker;
      if (round_marker) begin
        fabric_run <= 1'b1;
      end
    end
  end

endmodule
