// Partition registers on the cfg bus: maps and client table with shadow copies, counters and status.
module xc_port_config
  import xc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,              // registered partition reset
  input  logic                    test_enable,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [8:0]              cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]              cfg_wdata,          // bits 7:6 are in no register
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  input  logic                    swap_next,
  input  logic                    swap_now,
  output logic [MIDDLE-1:0]       ingress_valid,
  output logic [MIDDLE-1:0][4:0]  ingress_slot,
  output logic [PLANES-1:0][1:0]      first_valid,
  output logic [PLANES-1:0][1:0][4:0] first_slot,
  output logic [SLOTS-1:0]        client_valid,
  output logic [SLOTS-1:0][4:0]   client_id,
  output logic [SLOTS-1:0]        egress_valid,
  output logic [SLOTS-1:0][5:0]   egress_middle,
  output logic [CLIENTS-1:0]      restart,
  output logic [CLIENTS-1:0]      clear_adapt,
  output logic [CLIENTS-1:0]      clear_fault,
  output logic                    slip_clear,
  input  logic [CLIENTS-1:0][15:0] count_insert,
  input  logic [CLIENTS-1:0][15:0] count_delete,
  input  logic [CLIENTS-1:0][7:0]  count_underflow,
  input  logic [CLIENTS-1:0][7:0]  count_overflow,
  input  logic [15:0]             slip_count,
  input  logic                    aligned
);

  logic        request;
  logic        write;
  logic [8:0]  address;
  logic        write_valid;
  logic [5:0]  write_field;
  logic        answer;

  logic [4:0]  slot_index;
  logic [5:0]  middle_index;
  logic        slot_in_range;
  logic        middle_in_range;
  logic        hit_client_shadow;
  logic        hit_client_active;
  logic        hit_ingress_shadow;
  logic        hit_ingress_active;
  logic        hit_egress_shadow;
  logic        hit_egress_active;
  logic        hit_adapt;
  logic        hit_fault;
  logic        hit_status;
  logic        write_request;

  logic [SLOTS-1:0]        client_write;
  logic [MIDDLE-1:0]       ingress_write;
  logic [SLOTS-1:0]        egress_write;
  logic [SLOTS-1:0]        shadow_client_valid;
  logic [SLOTS-1:0][4:0]   shadow_client_id;
  logic [MIDDLE-1:0]       shadow_ingress_valid;
  logic [MIDDLE-1:0][4:0]  shadow_ingress_slot;
  logic [SLOTS-1:0]        shadow_egress_valid;
  logic [SLOTS-1:0][5:0]   shadow_egress_middle;
  logic [SLOTS-1:0]        dirty;
  logic [CLIENTS-1:0]      restart_mask;
  logic                    active_clk;

  logic        select_client_shadow;
  logic        select_client_active;
  logic        select_ingress_shadow;
  logic        select_ingress_active;
  logic        select_egress_shadow;
  logic        select_egress_active;
  logic        select_adapt;
  logic        select_fault;
  logic        select_status;
  logic [31:0] read_value;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      answer <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= cfg_req;
      answer <= request;
      cfg_ack <= answer;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_valid <= cfg_wdata[8];
    write_field <= cfg_wdata[5:0];
  end

  // ADDRESS DECODE
  assign slot_index = address[4:0];
  assign middle_index = address[5:0];
  assign slot_in_range = (slot_index < 5'(SLOTS));
  assign middle_in_range = (middle_index < 6'(MIDDLE));
  assign hit_client_shadow = (address[8:5] == 4'b0000) & slot_in_range;
  assign hit_client_active = (address[8:5] == 4'b0001) & slot_in_range;
  assign hit_ingress_shadow = (address[8:6] == 3'b001) & middle_in_range;
  assign hit_ingress_active = (address[8:6] == 3'b010) & middle_in_range;
  assign hit_egress_shadow = (address[8:5] == 4'b0110) & slot_in_range;
  assign hit_egress_active = (address[8:5] == 4'b0111) & slot_in_range;
  assign hit_adapt = (address[8:5] == 4'b1000) & slot_in_range;
  assign hit_fault = (address[8:5] == 4'b1001) & slot_in_range;
  assign hit_status = (address == 9'h140);

  // WRITE STROBES
  // A write takes effect at the edge after the request is captured, one cycle before the acknowledge.
  assign write_request = request & write;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      client_write[s] = write_request & hit_client_shadow & (slot_index == 5'(s));
      egress_write[s] = write_request & hit_egress_shadow & (slot_index == 5'(s));
      clear_adapt[s] = write_request & hit_adapt & (slot_index == 5'(s));
      clear_fault[s] = write_request & hit_fault & (slot_index == 5'(s));
    end
    for (int m = 0; m < MIDDLE; m++) begin
      ingress_write[m] = write_request & hit_ingress_shadow & (middle_index == 6'(m));
    end
  end

  assign slip_clear = write_request & hit_status;

  // SHADOW COPIES
  // Each entry has its own clock gate, opened by its write strobe and during reset.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       client_clk;
    logic       egress_clk;
    logic       client_valid_entry;
    logic [4:0] client_id_entry;
    logic       egress_valid_entry;
    logic [5:0] egress_middle_entry;

    xc_clock_gate u_client_gate (
      .clk        (clk),
      .enable     (client_write[s] | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (client_clk)
    );

    xc_clock_gate u_egress_gate (
      .clk        (clk),
      .enable     (egress_write[s] | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (egress_clk)
    );

    always_ff @(posedge client_clk) begin
      if (!rst_n) begin
        client_valid_entry <= 1'b0;
        client_id_entry <= '0;
      end else begin
        client_valid_entry <= write_valid;
        client_id_entry <= write_field[4:0];
      end
    end

    always_ff @(posedge egress_clk) begin
      if (!rst_n) begin
        egress_valid_entry <= 1'b0;
        egress_middle_entry <= '0;
      end else begin
        egress_valid_entry <= write_valid;
        egress_middle_entry <= write_field;
      end
    end

    assign shadow_client_valid[s] = client_valid_entry;
    assign shadow_client_id[s] = client_id_entry;
    assign shadow_egress_valid[s] = egress_valid_entry;
    assign shadow_egress_middle[s] = egress_middle_entry;
  end

  for (genvar m = 0; m < MIDDLE; m++) begin : g_middle
    logic       ingress_clk;
    logic       ingress_valid_entry;
    logic [4:0] ingress_slot_entry;

    xc_clock_gate u_ingress_gate (
      .clk        (clk),
      .enable     (ingress_write[m] | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (ingress_clk)
    );

    always_ff @(posedge ingress_clk) begin
      if (!rst_n) begin
        ingress_valid_entry <= 1'b0;
        ingress_slot_entry <= '0;
      end else begin
        ingress_valid_entry <= write_valid;
        ingress_slot_entry <= write_field[4:0];
      end
    end

    assign shadow_ingress_valid[m] = ingress_valid_entry;
    assign shadow_ingress_slot[m] = ingress_slot_entry;
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_first
    assign first_valid[p] = shadow_ingress_valid[p * CYCLES +: 2];
    assign first_slot[p] = shadow_ingress_slot[p * CYCLES +: 2];
  end

  // ACTIVE COPIES
  xc_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (swap_now | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (active_clk)
  );

  // The active copies load the shadow copies during reset, so they reach zero one edge after them.
  always_ff @(posedge active_clk) begin
    client_valid <= shadow_client_valid;
    client_id <= shadow_client_id;
    ingress_valid <= shadow_ingress_valid;
    ingress_slot <= shadow_ingress_slot;
    egress_valid <= shadow_egress_valid;
    egress_middle <= shadow_egress_middle;
  end

  // RESTART AT A SWAP
  // A write at the swap edge itself belongs to the next swap, so setting wins over clearing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      dirty <= (swap_now ? '0 : dirty) | client_write | egress_write;
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      restart_mask[c] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (dirty[s] & client_valid[s] & (client_id[s] == 5'(c))) begin
          restart_mask[c] = 1'b1;
        end
        if (dirty[s] & shadow_client_valid[s] & (shadow_client_id[s] == 5'(c))) begin
          restart_mask[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      restart <= swap_next ? restart_mask : '0;
    end
  end

  // READ
  // The group decode is registered from the held address, and the read returns the state after the
  // edge at which a write would take effect.
  always_ff @(posedge clk) begin
    select_client_shadow <= hit_client_shadow;
    select_client_active <= hit_client_active;
    select_ingress_shadow <= hit_ingress_shadow;
    select_ingress_active <= hit_ingress_active;
    select_egress_shadow <= hit_egress_shadow;
    select_egress_active <= hit_egress_active;
    select_adapt <= hit_adapt;
    select_fault <= hit_fault;
    select_status <= hit_status;
  end

  always_comb begin
    read_value = '0;
    if (select_client_shadow) begin
      read_value[8:0] = {shadow_client_valid[slot_index], 3'b000, shadow_client_id[slot_index]};
    end
    if (select_client_active) begin
      read_value[8:0] = {client_valid[slot_index], 3'b000, client_id[slot_index]};
    end
    if (select_ingress_shadow) begin
      read_value[8:0] = {shadow_ingress_valid[middle_index], 3'b000, shadow_ingress_slot[middle_index]};
    end
    if (select_ingress_active) begin
      read_value[8:0] = {ingress_valid[middle_index], 3'b000, ingress_slot[middle_index]};
    end
    if (select_egress_shadow) begin
      read_value[8:0] = {shadow_egress_valid[slot_index], 2'b00, shadow_egress_middle[slot_index]};
    end
    if (select_egress_active) begin
      read_value[8:0] = {egress_valid[slot_index], 2'b00, egress_middle[slot_index]};
    end
    if (select_adapt) begin
      read_value = {count_delete[slot_index], count_insert[slot_index]};
    end
    if (select_fault) begin
      read_value = {16'h0000, count_overflow[slot_index], count_underflow[slot_index]};
    end
    if (select_status) begin
      read_value = {15'h0000, aligned, slip_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (answer & ~write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
