// Ingress interchanger: ring of inbound rounds read in middle-slot order for the three planes.
module xc_ingress
  import xc_pkg::*;
(
  input  logic                   clk,
  input  logic                   write_enable,
  input  logic [5:0]             write_address,
  input  logic [131:0]           write_lanes,
  input  logic [1:0]             expect_ring,
  input  logic                   round_pass,
  input  logic                   round_ok,
  input  logic [3:0]             fabric_cycle,
  input  logic                   swap_next,
  input  logic [MIDDLE-1:0]      map_valid,        // active ingress map
  input  logic [MIDDLE-1:0][4:0] map_slot,
  input  logic                   swap_now,
  input  logic [PLANES-1:0][1:0]      first_valid,      // shadow entries of middle cycles 0 and 1
  input  logic [PLANES-1:0][1:0][4:0] first_slot,
  output logic [197:0]           fab_out
);

  localparam int RING_WORDS = 10 * ROUNDS;

  logic                   cycle_last;
  logic [3:0]             cycle_next;
  logic [1:0]             ring_select;
  logic [1:0]             read_ring;
  logic [5:0]             ring_base;
  logic                   read_gate;

  logic [PLANES-1:0]      entry_valid;
  logic [PLANES-1:0][4:0] entry_slot;
  logic [PLANES-1:0][5:0] read_address;
  logic [PLANES-1:0]      read_bank;
  logic [PLANES-1:0]      read_valid;
  logic [PLANES-1:0]      data_bank;
  logic [PLANES-1:0]      data_valid;
  logic [PLANES-1:0][1:0] data_header;

  logic [1:0]             header [2][RING_WORDS];
  logic [63:0]            read_data [PLANES][2];

  // ADDRESS STAGE
  // The entry of middle cycle t is registered at E(F) + t - 1, before the active map of the swap round is
  // loaded at E(Fs), so cycles 0 and 1 of that round take their entries from the shadow map.
  assign cycle_last = (fabric_cycle == 4'(CYCLES - 1));
  assign cycle_next = cycle_last ? 4'd0 : fabric_cycle + 4'd1;
  assign ring_select = cycle_last ? expect_ring : read_ring;

  always_comb begin
    case (ring_select)
      2'd0: ring_base = 6'd0;
      2'd1: ring_base = 6'd10;
      2'd2: ring_base = 6'd20;
      default: ring_base = 6'd30;
    endcase
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_entry
    always_comb begin
      if (cycle_last & swap_next) begin
        entry_valid[p] = first_valid[p][0];
        entry_slot[p] = first_slot[p][0];
      end else if (swap_now) begin
        entry_valid[p] = first_valid[p][1];
        entry_slot[p] = first_slot[p][1];
      end else begin
        entry_valid[p] = map_valid[p * CYCLES + int'(cycle_next)];
        entry_slot[p] = map_slot[p * CYCLES + int'(cycle_next)];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_ring <= ring_select;
    for (int p = 0; p < PLANES; p++) begin
      read_valid[p] <= entry_valid[p];
      read_bank[p] <= entry_slot[p][0];
      read_address[p] <= ring_base + {2'b00, entry_slot[p][4:1]};
    end
  end

  // Reads wait for the boundary check, so a round that is still being written is never read.
  assign read_gate = (fabric_cycle == 4'd0) ? round_pass : round_ok;

  // HEADER FLOPS
  always_ff @(posedge clk) begin
    if (write_enable) begin
      header[0][write_address] <= write_lanes[1:0];
      header[1][write_address] <= write_lanes[67:66];
    end
  end

  // MACROS
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    for (genvar b = 0; b < 2; b++) begin : g_bank
      xc_sram u_ram (
        .clk          (clk),
        .read_enable  (read_valid[p] & (read_bank[p] == 1'(b)) & read_gate),
        .read_address (read_address[p]),
        .read_data    (read_data[p][b]),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_lanes[66 * b + 65:66 * b + 2])
      );
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      data_valid[p] <= read_valid[p];
      data_bank[p] <= read_bank[p];
      data_header[p] <= header[read_bank[p]][read_address[p]];
    end
  end

  // FABRIC OUTPUT
  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (!data_valid[p]) begin
        fab_out[66 * p +: 66] <= BLOCK_IDLE;
      end else if (!round_ok) begin
        fab_out[66 * p +: 66] <= BLOCK_ERROR;
      end else begin
        fab_out[66 * p +: 66] <= {read_data[p][data_bank[p]], data_header[p]};
      end
    end
  end

endmodule
