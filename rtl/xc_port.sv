// Port partition: inbound link, ingress and egress interchangers and the partition registers.
module xc_port
  import xc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [131:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_round,
  output logic [131:0] tx_data,
  output logic         tx_valid,
  output logic         tx_round,
  input  logic         tx_ready,
  output logic [197:0] fab_out,
  input  logic [197:0] fab_in,
  input  logic         fab_round,
  input  logic         fab_swap,
  input  logic         cfg_req,
  input  logic         cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_addr,        // the request pulse selects the partition
  input  logic [31:0]  cfg_wdata,       // no partition register is wider than 9 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ROUNDS CHECK
  if (ROUNDS != 3 && ROUNDS != 4) begin : g_rounds_check
    $error("xc_pkg::ROUNDS must be 3 or 4");
  end

  logic reset_n;
  logic test_enable;

  logic [3:0]                fabric_cycle;
  logic [3:0]                fabric_cycle_next;
  logic                      fabric_run;
  logic                      swap_next;
  logic                      swap_now;

  logic                      write_enable;
  logic [5:0]                write_address;
  logic [131:0]              write_lanes;
  logic [1:0]                expect_ring;
  logic                      round_pass;
  logic                      round_ok;
  logic [15:0]               slip_count;
  logic                      aligned;
  logic                      slip_clear;

  logic [MIDDLE-1:0]         ingress_valid;
  logic [MIDDLE-1:0][4:0]    ingress_slot;
  logic [PLANES-1:0][1:0]      first_valid;
  logic [PLANES-1:0][1:0][4:0] first_slot;
  logic [SLOTS-1:0]          client_valid;
  logic [SLOTS-1:0][4:0]     client_id;
  logic [SLOTS-1:0]          egress_valid;
  logic [SLOTS-1:0][5:0]     egress_middle;
  logic [CLIENTS-1:0]        restart;
  logic [CLIENTS-1:0]        clear_adapt;
  logic [CLIENTS-1:0]        clear_fault;
  logic [CLIENTS-1:0][15:0]  count_insert;
  logic [CLIENTS-1:0][15:0]  count_delete;
  logic [CLIENTS-1:0][7:0]   count_underflow;
  logic [CLIENTS-1:0][7:0]   count_overflow;

  logic [1:0]                     fabric_ring;
  logic [1:0][PLANES-1:0]         egress_read_enable;
  logic [1:0][5:0]                egress_read_address;
  logic [PLANES-1:0][1:0][63:0]   egress_read_data;
  logic [1:0][1:0]                egress_read_header;
  logic [ROUNDS-1:0][SLOTS-1:0]   slot_deletable;
  logic [ROUNDS-1:0][SLOTS-1:0]   slot_gap;
  logic                           class_write;
  logic [3:0]                     class_cycle;
  logic [1:0]                     class_ring;
  logic [PLANES-1:0]              class_deletable;
  logic [PLANES-1:0]              class_gap;

  // RESET AND TEST
  // The partition registers its reset pin once, so control registers leave reset at R+5.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en | scan_mode;
  assign scan_out = '0;

  // FABRIC TIME
  xc_port_timer u_timer (
    .clk         (clk),
    .rst_n       (reset_n),
    .fab_round   (fab_round),
    .fab_swap    (fab_swap),
    .fabric_cycle(fabric_cycle),
    .fabric_cycle_next(fabric_cycle_next),
    .fabric_run  (fabric_run),
    .swap_next   (swap_next),
    .swap_now    (swap_now)
  );

  // INBOUND
  xc_inbound u_inbound (
    .clk          (clk),
    .rst_n        (reset_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_round     (rx_round),
    .fabric_cycle (fabric_cycle),
    .fabric_run   (fabric_run),
    .slip_clear   (slip_clear),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_lanes  (write_lanes),
    .expect_ring  (expect_ring),
    .round_pass   (round_pass),
    .round_ok     (round_ok),
    .slip_count   (slip_count),
    .aligned      (aligned)
  );

  // INGRESS
  xc_ingress u_ingress (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_lanes  (write_lanes),
    .expect_ring  (expect_ring),
    .round_pass   (round_pass),
    .round_ok     (round_ok),
    .fabric_cycle (fabric_cycle),
    .swap_next    (swap_next),
    .swap_now     (swap_now),
    .map_valid    (ingress_valid),
    .map_slot     (ingress_slot),
    .first_valid  (first_valid),
    .first_slot   (first_slot),
    .fab_out      (fab_out)
  );

  // CONFIGURATION
  xc_port_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr[8:0]),
    .cfg_wdata      (cfg_wdata[8:0]),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .swap_next      (swap_next),
    .swap_now       (swap_now),
    .ingress_valid  (ingress_valid),
    .ingress_slot   (ingress_slot),
    .first_valid    (first_valid),
    .first_slot     (first_slot),
    .client_valid   (client_valid),
    .client_id      (client_id),
    .egress_valid   (egress_valid),
    .egress_middle  (egress_middle),
    .restart        (restart),
    .clear_adapt    (clear_adapt),
    .clear_fault    (clear_fault),
    .slip_clear     (slip_clear),
    .count_insert   (count_insert),
    .count_delete   (count_delete),
    .count_underflow(count_underflow),
    .count_overflow (count_overflow),
    .slip_count     (slip_count),
    .aligned        (aligned)
  );

  // EGRESS
  xc_egress_write u_egress_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .fab_in        (fab_in),
    .fabric_cycle  (fabric_cycle),
    .fabric_run    (fabric_run),
    .egress_valid  (egress_valid),
    .egress_middle (egress_middle),
    .fabric_ring   (fabric_ring),
    .read_enable   (egress_read_enable),
    .read_address  (egress_read_address),
    .read_data     (egress_read_data),
    .read_header   (egress_read_header),
    .slot_deletable(slot_deletable),
    .slot_gap      (slot_gap),
    .class_write   (class_write),
    .class_cycle   (class_cycle),
    .class_ring    (class_ring),
    .class_deletable(class_deletable),
    .class_gap     (class_gap)
  );

  xc_egress_adapt u_egress_adapt (
    .clk            (clk),
    .rst_n          (reset_n),
    .rst_pin_n      (rst_n),
    .fabric_cycle   (fabric_cycle),
    .fabric_cycle_next(fabric_cycle_next),
    .fabric_ring    (fabric_ring),
    .client_valid   (client_valid),
    .client_id      (client_id),
    .egress_valid   (egress_valid),
    .egress_middle  (egress_middle),
    .restart        (restart),
    .clear_adapt    (clear_adapt),
    .clear_fault    (clear_fault),
    .count_insert   (count_insert),
    .count_delete   (count_delete),
    .count_underflow(count_underflow),
    .count_overflow (count_overflow),
    .slot_deletable (slot_deletable),
    .slot_gap       (slot_gap),
    .class_write    (class_write),
    .class_cycle    (class_cycle),
    .class_ring     (class_ring),
    .class_deletable(class_deletable),
    .class_gap      (class_gap),
    .read_enable    (egress_read_enable),
    .read_address   (egress_read_address),
    .read_data      (egress_read_data),
    .read_header    (egress_read_header),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid),
    .tx_round       (tx_round),
    .tx_ready       (tx_ready)
  );

endmodule
