// One 6x6 space plane of 66-bit blocks with its per-output maps.
module xc_plane
  import xc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   plane_start,  // high in the cycle ending at E(F)
  input  logic                   plane_swap,   // with plane_start of the swap round
  input  logic                   map_write,
  input  logic [2:0]             map_output,
  input  logic [3:0]             map_entry,
  input  logic [3:0]             map_value,    // valid and source port
  input  logic [PORTS*BLOCK-1:0] plane_in,     // this plane's slice of every fab_out
  output logic [PORTS*BLOCK-1:0] plane_out     // this plane's slice of every fab_in
);

  localparam int COLUMNS = PORTS / 2;
  localparam int SELECTS = PORTS + 1;          // one per source, then idle

  logic [3:0]               shadow_map [PORTS][CYCLES];
  logic [3:0]               active_map [PORTS][CYCLES];
  logic [CYCLES-1:0]        entry;             // map entry read at the next edge, one-hot
  logic [PORTS*BLOCK-1:0]   input_bus;         // all plane input registers

  // MAP ENTRY COUNTER
  // The entry counter runs two cycles ahead of the selection registers. Entry t
  // is read at E(F)+t+1 and decoded at E(F)+t+2 for the selection at E(F)+t+3.
  always_ff @(posedge clk) begin
    if (!reset_n || plane_start) begin
      entry <= CYCLES'(1);
    end else begin
      entry <= {entry[CYCLES-2:0], entry[CYCLES-1]};
    end
  end

  // MAPS
  // The active map changes at E(Fs), after the last old entry was read and
  // before the first new one, so round Fs switches at its selection edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          shadow_map[output_port][cycle] <= '0;
          active_map[output_port][cycle] <= '0;
        end
      end
    end else begin
      if (map_write) begin
        shadow_map[map_output][map_entry] <= map_value;
      end
      if (plane_swap) begin
        active_map <= shadow_map;
      end
    end
  end

  // SPINE COLUMNS
  // Column c holds the registers of ports c (north row) and c + 3 (south row).
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column

    logic [BLOCK-1:0]   input_block [2];       // edge +2, beside the source
    logic [3:0]         entry_read [2];
    logic [3:0]         entry_value [2];       // valid and source port
    logic [SELECTS-1:0] select [2];
    logic [BLOCK-1:0]   selected [2];
    logic [BLOCK-1:0]   select_block [2];      // edge +3
    logic [BLOCK-1:0]   output_block [2];      // edge +4, beside the destination

    always_ff @(posedge clk) begin : input_registers
      for (int side = 0; side < 2; side++) begin
        input_block[side] <= plane_in[(column + side * COLUMNS) * BLOCK +: BLOCK];
      end
    end

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        entry_read[side] = '0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          entry_read[side] = entry_read[side] | (active_map[column + side * COLUMNS][cycle] & {4{entry[cycle]}});
        end
      end
    end

    always_ff @(posedge clk) begin : select_registers
      for (int side = 0; side < 2; side++) begin
        entry_value[side] <= entry_read[side];
        if (!reset_n) begin
          select[side] <= SELECTS'(1) << PORTS;
        end else begin
          select[side] <= '0;
          if (entry_value[side][3]) begin
            select[side][entry_value[side][2:0]] <= 1'b1;
          end else begin
            select[side][PORTS] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int side = 0; side < 2; side++) begin
        selected[side] = BLOCK_IDLE & {BLOCK{select[side][PORTS]}};
        for (int source = 0; source < PORTS; source++) begin
          selected[side] = selected[side] | (input_bus[source * BLOCK +: BLOCK] & {BLOCK{select[side][source]}});
        end
      end
    end

    always_ff @(posedge clk) begin : selection_registers
      for (int side = 0; side < 2; side++) begin
        select_block[side] <= selected[side];
      end
    end

    always_ff @(posedge clk) begin : output_registers
      for (int side = 0; side < 2; side++) begin
        output_block[side] <= select_block[side];
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign input_bus[(column + side * COLUMNS) * BLOCK +: BLOCK] = input_block[side];
      assign plane_out[(column + side * COLUMNS) * BLOCK +: BLOCK] = output_block[side];
    end

  end

endmodule
