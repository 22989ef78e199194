// Cross-connect top: six port partitions around three space planes.
module xc_top
  import xc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [131:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_round,
  output logic [131:0] tx0_data,
  output logic         tx0_valid,
  output logic         tx0_round,
  input  logic         tx0_ready,
  input  logic [131:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_round,
  output logic [131:0] tx1_data,
  output logic         tx1_valid,
  output logic         tx1_round,
  input  logic         tx1_ready,
  input  logic [131:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_round,
  output logic [131:0] tx2_data,
  output logic         tx2_valid,
  output logic         tx2_round,
  input  logic         tx2_ready,
  input  logic [131:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_round,
  output logic [131:0] tx3_data,
  output logic         tx3_valid,
  output logic         tx3_round,
  input  logic         tx3_ready,
  input  logic [131:0] rx4_data,
  input  logic         rx4_valid,
  input  logic         rx4_round,
  output logic [131:0] tx4_data,
  output logic         tx4_valid,
  output logic         tx4_round,
  input  logic         tx4_ready,
  input  logic [131:0] rx5_data,
  input  logic         rx5_valid,
  input  logic         rx5_round,
  output logic [131:0] tx5_data,
  output logic         tx5_valid,
  output logic         tx5_round,
  input  logic         tx5_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int FABRIC = PLANES * BLOCK;

  logic                      core_reset_sync;
  logic                      core_reset_n;        // top reset register
  logic [PORTS-1:0]          port_reset_n;        // partition rst_n pins
  logic                      front_reset_sync;
  logic                      front_reset_n;       // register port front end reset
  logic [FABRIC-1:0]         fab_out [PORTS];
  logic [FABRIC-1:0]         fab_in [PORTS];
  logic [PORTS-1:0]          fab_round;
  logic [PORTS-1:0]          fab_swap;
  logic [PORTS*BLOCK-1:0]    plane_in [PLANES];
  logic [PORTS*BLOCK-1:0]    plane_out [PLANES];
  logic [PLANES-1:0]         plane_start;
  logic [PLANES-1:0]         plane_swap;
  logic                      swap_request;
  logic                      swap_taken;
  logic [PORTS-1:0]          cfg_req;
  logic                      cfg_write;
  logic [11:0]               cfg_addr;
  logic [31:0]               cfg_wdata;
  logic [PORTS-1:0]          cfg_ack;
  logic [PORTS*32-1:0]       cfg_rdata;
  logic                      command_start;
  logic                      command_commit;
  logic [31:0]               command_word;
  logic                      command_done;
  logic [31:0]               status;
  logic                      client_write;
  logic [2:0]                client_port;
  logic [4:0]                client_slot;
  logic [5:0]                client_value;
  logic                      assign_cfg_valid;
  logic [2:0]                assign_cfg_port;
  logic [8:0]                assign_cfg_offset;
  logic [31:0]               assign_cfg_data;
  logic [PLANES-1:0]         map_write;
  logic [2:0]                map_output;
  logic [3:0]                map_entry;
  logic [3:0]                map_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]                port_scan_out [PORTS];  // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // CORE RESET
  // The pin is sampled, never used asynchronously. Top control registers leave
  // reset at R+3 and partition control registers at R+5.
  xc_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync;
  end

  always_ff @(posedge clk) begin
    port_reset_n <= {PORTS{core_reset_n}};
  end

  // REGISTER CLOCK RESET
  xc_sync u_front_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (front_reset_sync)
  );

  always_ff @(posedge reg_clk) begin
    front_reset_n <= front_reset_sync;
  end

  // PORT PARTITIONS
  xc_port u_port0 (
    .clk       (clk),
    .rst_n     (port_reset_n[0]),
    .rx_data   (rx0_data),
    .rx_valid  (rx0_valid),
    .rx_round  (rx0_round),
    .tx_data   (tx0_data),
    .tx_valid  (tx0_valid),
    .tx_round  (tx0_round),
    .tx_ready  (tx0_ready),
    .fab_out   (fab_out[0]),
    .fab_in    (fab_in[0]),
    .fab_round (fab_round[0]),
    .fab_swap  (fab_swap[0]),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[0])
  );

  xc_port u_port1 (
    .clk       (clk),
    .rst_n     (port_reset_n[1]),
    .rx_data   (rx1_data),
    .rx_valid  (rx1_valid),
    .rx_round  (rx1_round),
    .tx_data   (tx1_data),
    .tx_valid  (tx1_valid),
    .tx_round  (tx1_round),
    .tx_ready  (tx1_ready),
    .fab_out   (fab_out[1]),
    .fab_in    (fab_in[1]),
    .fab_round (fab_round[1]),
    .fab_swap  (fab_swap[1]),
    .cfg_req   (cfg_req[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[1])
  );

  xc_port u_port2 (
    .clk       (clk),
    .rst_n     (port_reset_n[2]),
    .rx_data   (rx2_data),
    .rx_valid  (rx2_valid),
    .rx_round  (rx2_round),
    .tx_data   (tx2_data),
    .tx_valid  (tx2_valid),
    .tx_round  (tx2_round),
    .tx_ready  (tx2_ready),
    .fab_out   (fab_out[2]),
    .fab_in    (fab_in[2]),
    .fab_round (fab_round[2]),
    .fab_swap  (fab_swap[2]),
    .cfg_req   (cfg_req[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[2])
  );

  xc_port u_port3 (
    .clk       (clk),
    .rst_n     (port_reset_n[3]),
    .rx_data   (rx3_data),
    .rx_valid  (rx3_valid),
    .rx_round  (rx3_round),
    .tx_data   (tx3_data),
    .tx_valid  (tx3_valid),
    .tx_round  (tx3_round),
    .tx_ready  (tx3_ready),
    .fab_out   (fab_out[3]),
    .fab_in    (fab_in[3]),
    .fab_round (fab_round[3]),
    .fab_swap  (fab_swap[3]),
    .cfg_req   (cfg_req[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[3])
  );

  xc_port u_port4 (
    .clk       (clk),
    .rst_n     (port_reset_n[4]),
    .rx_data   (rx4_data),
    .rx_valid  (rx4_valid),
    .rx_round  (rx4_round),
    .tx_data   (tx4_data),
    .tx_valid  (tx4_valid),
    .tx_round  (tx4_round),
    .tx_ready  (tx4_ready),
    .fab_out   (fab_out[4]),
    .fab_in    (fab_in[4]),
    .fab_round (fab_round[4]),
    .fab_swap  (fab_swap[4]),
    .cfg_req   (cfg_req[4]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[4]),
    .cfg_rdata (cfg_rdata[4*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[4])
  );

  xc_port u_port5 (
    .clk       (clk),
    .rst_n     (port_reset_n[5]),
    .rx_data   (rx5_data),
    .rx_valid  (rx5_valid),
    .rx_round  (rx5_round),
    .tx_data   (tx5_data),
    .tx_valid  (tx5_valid),
    .tx_round  (tx5_round),
    .tx_ready  (tx5_ready),
    .fab_out   (fab_out[5]),
    .fab_in    (fab_in[5]),
    .fab_round (fab_round[5]),
    .fab_swap  (fab_swap[5]),
    .cfg_req   (cfg_req[5]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[5]),
    .cfg_rdata (cfg_rdata[5*32 +: 32]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (8'd0),
    .scan_out  (port_scan_out[5])
  );

  // PLANES
  // Plane p carries bits 66p+65:66p of every fabric bus.
  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane_bus
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign plane_in[plane][port * BLOCK +: BLOCK] = fab_out[port][plane * BLOCK +: BLOCK];
      assign fab_in[port][plane * BLOCK +: BLOCK] = plane_out[plane][port * BLOCK +: BLOCK];
    end
  end

  xc_plane u_plane0 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .plane_start (plane_start[0]),
    .plane_swap  (plane_swap[0]),
    .map_write   (map_write[0]),
    .map_output  (map_output),
    .map_entry   (map_entry),
    .map_value   (map_value),
    .plane_in    (plane_in[0]),
    .plane_out   (plane_out[0])
  );

  xc_plane u_plane1 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .plane_start (plane_start[1]),
    .plane_swap  (plane_swap[1]),
    .map_write   (map_write[1]),
    .map_output  (map_output),
    .map_entry   (map_entry),
    .map_value   (map_value),
    .plane_in    (plane_in[1]),
    .plane_out   (plane_out[1])
  );

  xc_plane u_plane2 (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .plane_start (plane_start[2]),
    .plane_swap  (plane_swap[2]),
    .map_write   (map_write[2]),
    .map_output  (map_output),
    .map_entry   (map_entry),
    .map_value   (map_value),
    .plane_in    (plane_in[2]),
    .plane_out   (plane_out[2])
  );

  // ROUND TIMER
  xc_round_timer u_round_timer (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .swap_request (swap_request),
    .fab_round    (fab_round),
    .fab_swap     (fab_swap),
    .plane_start  (plane_start),
    .plane_swap   (plane_swap),
    .swap_taken   (swap_taken)
  );

  // ASSIGNER
  xc_assigner u_assigner (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .start        (command_start),
    .commit       (command_commit),
    .word         (command_word),
    .done         (command_done),
    .status       (status),
    .client_write (client_write),
    .client_port  (client_port),
    .client_slot  (client_slot),
    .client_value (client_value),
    .cfg_valid    (assign_cfg_valid),
    .cfg_port     (assign_cfg_port),
    .cfg_offset   (assign_cfg_offset),
    .cfg_data     (assign_cfg_data),
    .map_write    (map_write),
    .map_output   (map_output),
    .map_entry    (map_entry),
    .map_value    (map_value),
    .swap_request (swap_request),
    .swap_taken   (swap_taken)
  );

  // REGISTER PORT
  xc_reg_port u_reg_port (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .reg_clk           (reg_clk),
    .reg_reset_n       (front_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .command_start     (command_start),
    .command_commit    (command_commit),
    .command_word      (command_word),
    .command_done      (command_done),
    .status            (status),
    .client_write      (client_write),
    .client_port       (client_port),
    .client_slot       (client_slot),
    .client_value      (client_value),
    .assign_cfg_valid  (assign_cfg_valid),
    .assign_cfg_port   (assign_cfg_port),
    .assign_cfg_offset (assign_cfg_offset),
    .assign_cfg_data   (assign_cfg_data),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

endmodule
