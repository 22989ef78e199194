// Egress write: fab_in register, class and header flops, and the six egress macros.
module xc_egress_write
  import xc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,              // registered partition reset
  input  logic [PLANES*BLOCK-1:0]           fab_in,
  input  logic [3:0]                        fabric_cycle,
  input  logic                              fabric_run,
  input  logic [SLOTS-1:0]                  egress_valid,       // active egress map
  input  logic [SLOTS-1:0][5:0]             egress_middle,
  output logic [1:0]                        fabric_ring,        // F mod ROUNDS of this cycle
  input  logic [1:0][PLANES-1:0]            read_enable,        // per lane, one-hot plane
  input  logic [1:0][5:0]                   read_address,
  output logic [PLANES-1:0][1:0][63:0]      read_data,
  output logic [1:0][1:0]                   read_header,        // word read at the last edge
  output logic [ROUNDS-1:0][SLOTS-1:0]      slot_deletable,
  output logic [ROUNDS-1:0][SLOTS-1:0]      slot_gap,
  output logic                              class_write,        // class flops written at this edge
  output logic [3:0]                        class_cycle,
  output logic [1:0]                        class_ring,
  output logic [PLANES-1:0]                 class_deletable,
  output logic [PLANES-1:0]                 class_gap
);

  localparam int WORDS = ROUNDS * CYCLES;

  logic [PLANES-1:0][BLOCK-1:0] block_in;
  logic [PLANES-1:0]            block_deletable;
  logic [PLANES-1:0]            block_gap;
  logic [1:0]                   ring_previous;
  logic [3:0]                   write_cycle;
  logic [1:0]                   write_ring;
  logic [5:0]                   write_address;
  logic                         write_enable;
  logic [SLOTS-1:0][1:0]        slot_plane;
  logic [SLOTS-1:0][3:0]        slot_cycle;
  logic [PLANES-1:0][WORDS-1:0][1:0] header;
  logic [1:0][1:0]              header_plane;
  logic [1:0][5:0]              header_word;

  // RING ROUND OF THE FABRIC TIME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_ring <= '0;
    end else if (fabric_run && fabric_cycle == 4'(CYCLES - 1)) begin
      fabric_ring <= (fabric_ring == 2'(ROUNDS - 1)) ? 2'd0 : fabric_ring + 2'd1;
    end
  end

  assign ring_previous = (fabric_ring == 2'd0) ? 2'(ROUNDS - 1) : fabric_ring - 2'd1;

  // FAB_IN REGISTER AND WRITE ADDRESS
  // Both are captured at edge +5, so the write of middle cycle t of round F sees
  // fabric_cycle = t + 5 (mod 14) in the cycle before.
  always_comb begin
    if (fabric_cycle >= 4'd5) begin
      write_cycle = fabric_cycle - 4'd5;
      write_ring = fabric_ring;
    end else begin
      write_cycle = fabric_cycle + 4'd9;
      write_ring = ring_previous;
    end
  end

  always_ff @(posedge clk) begin
    block_in <= fab_in;
    write_address <= 6'(write_ring * CYCLES) + 6'(write_cycle);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= fabric_run;
    end
  end

  // CLASSIFIERS AND MACROS
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    xc_classifier u_classifier (
      .block    (block_in[p]),
      .deletable(block_deletable[p]),
      .gap      (block_gap[p])
    );

    for (genvar l = 0; l < 2; l++) begin : g_lane
      xc_sram u_ram (
        .clk          (clk),
        .read_enable  (read_enable[l][p]),
        .read_address (read_address[l]),
        .read_data    (read_data[p][l]),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (block_in[p][BLOCK-1:2])
      );
    end
  end

  // HEADER FLOPS
  always_ff @(posedge clk) begin
    if (write_enable) begin
      for (int p = 0; p < PLANES; p++) begin
        header[p][write_address] <= block_in[p][1:0];
      end
    end
  end

  // The header is read in the cycle after the macro captured its address, like the payload.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      header_plane[l] <= read_enable[l][2] ? 2'd2 : (read_enable[l][1] ? 2'd1 : 2'd0);
      header_word[l] <= read_address[l];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      read_header[l] = header[header_plane[l]][header_word[l]];
    end
  end

  // CLASS FLOPS
  // Class bits are kept by calendar slot and ring round, so the adaptation loop reads
  // them without the egress map. The slot of middle slot (p, t) takes them in the
  // cycle of the macro write.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (egress_middle[s] >= 6'(2 * CYCLES)) begin
        slot_plane[s] = 2'd2;
        slot_cycle[s] = 4'(egress_middle[s] - 6'(2 * CYCLES));
      end else if (egress_middle[s] >= 6'(CYCLES)) begin
        slot_plane[s] = 2'd1;
        slot_cycle[s] = 4'(egress_middle[s] - 6'(CYCLES));
      end else begin
        slot_plane[s] = 2'd0;
        slot_cycle[s] = 4'(egress_middle[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    class_cycle <= write_cycle;
    class_ring <= write_ring;
  end

  assign class_write = write_enable;
  assign class_deletable = block_deletable;
  assign class_gap = block_gap;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (write_enable && egress_valid[s] && slot_cycle[s] == class_cycle) begin
        slot_deletable[class_ring][s] <= block_deletable[slot_plane[s]];
        slot_gap[class_ring][s] <= block_gap[slot_plane[s]];
      end
    end
  end

endmodule
