// Inbound link registers, round tracking into the ingress ring and read alignment.
module xc_inbound
  import xc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,              // registered partition reset
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_round,
  input  logic [3:0]   fabric_cycle,
  input  logic         fabric_run,
  input  logic         slip_clear,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [131:0] write_lanes,
  output logic [1:0]   expect_ring,        // ring round read at the next boundary
  output logic         round_pass,         // boundary check, in the cycle ending at E(F)
  output logic         round_ok,           // current fabric round reads its inbound round
  output logic [15:0]  slip_count,
  output logic         aligned             // from the aligning marker until a slip
);

  localparam int RING_LAST = ROUNDS - 1;
  localparam int ROUND_LAST = 4 * ROUNDS - 1;   // round numbers count modulo 4 x ROUNDS

  function automatic logic [5:0] ring_base(logic [1:0] ring_index);
    return 6'(ring_index) * 6'd10;
  endfunction

  logic       transfer;
  logic       marker;
  logic       started;
  logic [3:0] round_number;
  logic [1:0] ring;
  logic [3:0] transfer_index;             // j of the last transfer, held at 10
  logic [3:0] ring_tag [ROUNDS];
  logic       ring_complete [ROUNDS];
  logic       reading;                    // last boundary check passed
  logic       pending;                    // aligned, waiting for the chosen boundary
  logic [4:0] since_start;
  logic [3:0] expect_round;

  logic       accept;
  logic       round_start;
  logic       round_follow;
  logic [1:0] ring_next;
  logic [3:0] index_next;
  logic       started_d;
  logic [3:0] round_d;
  logic [1:0] ring_d;
  logic [1:0] ring_next_d;
  logic [3:0] index_d;
  logic [5:0] start_address;              // word of the next round start
  logic [5:0] follow_address;             // word of the next transfer of this round
  logic       follow_allowed;
  logic       boundary;
  logic       due;
  logic       capture;

  // PIN REGISTERS
  // No reset here: a transfer sampled at R+4 is processed at R+5, the first edge out of reset.
  always_ff @(posedge clk) begin
    write_lanes <= rx_data;
    transfer <= rx_valid;
    marker <= rx_round;
  end

  // RING WRITE
  // Both candidate words are registered ahead, so the macro write pins see only a 2:1 select after the pin registers.
  assign accept = transfer & rst_n;
  assign round_start = accept & marker;
  assign round_follow = accept & ~marker & started;
  assign index_next = (transfer_index == 4'd10) ? 4'd10 : transfer_index + 4'd1;
  assign write_enable = accept & (marker | follow_allowed);
  assign write_address = marker ? start_address : follow_address;

  // ROUND TRACKING
  always_comb begin
    started_d = started;
    round_d = round_number;
    ring_d = ring;
    index_d = transfer_index;
    if (!rst_n) begin
      started_d = 1'b0;
      round_d = '0;
      ring_d = '0;
      index_d = '0;
    end else if (round_start) begin
      started_d = 1'b1;
      round_d = (round_number == 4'(ROUND_LAST)) ? 4'd0 : round_number + 4'd1;
      ring_d = ring_next;
      index_d = '0;
    end else if (round_follow) begin
      index_d = index_next;
    end
  end

  assign ring_next_d = (ring_d == 2'(RING_LAST)) ? 2'd0 : ring_d + 2'd1;

  always_ff @(posedge clk) begin
    started <= started_d;
    round_number <= round_d;
    ring <= ring_d;
    ring_next <= ring_next_d;
    transfer_index <= index_d;
    start_address <= ring_base(ring_next_d);
    follow_address <= ring_base(ring_d) + ((index_d == 4'd10) ? 6'd10 : {2'b00, index_d} + 6'd1);
    follow_allowed <= started_d & (index_d < 4'd9);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ROUNDS; i++) begin
        ring_tag[i] <= '0;
        ring_complete[i] <= 1'b0;
      end
    end else if (round_start) begin
      ring_tag[ring_next] <= round_d;
      ring_complete[ring_next] <= 1'b0;
    end else if (round_follow) begin
      if (index_next == 4'd9) begin
        ring_complete[ring] <= 1'b1;
      end else if (index_next == 4'd10) begin
        ring_complete[ring] <= 1'b0;
      end
    end
  end

  // BOUNDARY CHECK
  assign boundary = fabric_run & (fabric_cycle == 4'd0);
  assign due = pending & (since_start >= 5'(ALIGN_OFFSET - 1));
  assign round_pass = boundary & (reading | due) & ring_complete[expect_ring] & (ring_tag[expect_ring] == expect_round);
  // A marker captured at E(F) - 1 of a round whose check fails is processed while the port is still aligned, so
  // it does not align the port. The boundary of an unaligned port has no check and does not hold a marker back.
  assign capture = round_start & ~reading & ~pending;

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pending <= 1'b0;
      round_ok <= 1'b0;
      since_start <= '0;
      expect_round <= '0;
      expect_ring <= '0;
    end else begin
      if (since_start != 5'd31) begin
        since_start <= since_start + 5'd1;
      end

      if (boundary) begin
        round_ok <= round_pass;
        reading <= round_pass;
        if (due) begin
          pending <= 1'b0;
        end
        if (round_pass) begin
          expect_round <= (expect_round == 4'(ROUND_LAST)) ? 4'd0 : expect_round + 4'd1;
          expect_ring <= (expect_ring == 2'(RING_LAST)) ? 2'd0 : expect_ring + 2'd1;
        end
      end

      if (capture) begin
        pending <= 1'b1;
        since_start <= 5'd1;
        expect_round <= round_d;
        expect_ring <= ring_next;
      end
    end
  end

  // The status bit is set by the aligning marker at S+1, ahead of the boundary that first reads.
  assign aligned = reading | pending;

  // SLIP COUNT
  // Rounds that start while an alignment waits for its boundary send error blocks but are not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_count <= '0;
    end else if (slip_clear) begin
      slip_count <= '0;
    end else if (boundary & ~round_pass & ~(pending & ~due) & (slip_count != 16'hFFFF)) begin
      slip_count <= slip_count + 16'd1;
    end
  end

endmodule
