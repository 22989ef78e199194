// Register port: reg_clk front end, crossings and the core half with the cfg bus master.
module xc_reg_port
  import xc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,          // core reset register
  input  logic                reg_clk,
  input  logic                reg_reset_n,      // front end reset register
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  // assigner
  output logic                command_start,
  output logic                command_commit,
  output logic [31:0]         command_word,
  input  logic                command_done,
  input  logic [31:0]         status,
  output logic                client_write,
  output logic [2:0]          client_port,
  output logic [4:0]          client_slot,
  output logic [5:0]          client_value,
  input  logic                assign_cfg_valid,
  input  logic [2:0]          assign_cfg_port,
  input  logic [8:0]          assign_cfg_offset,
  input  logic [31:0]         assign_cfg_data,
  // cfg bus
  output logic [PORTS-1:0]    cfg_req,
  output logic                cfg_write,
  output logic [11:0]         cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [PORTS-1:0]    cfg_ack,
  input  logic [PORTS*32-1:0] cfg_rdata
);

  logic        request;
  logic        request_sync;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [31:0] core_rdata;

  // FRONT END
  xc_reg_front u_front (
    .reg_clk          (reg_clk),
    .reset_n          (reg_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_wdata       (held_wdata),
    .acknowledge_sync (acknowledge_sync),
    .core_ready_sync  (core_ready_sync),
    .core_rdata       (core_rdata)
  );

  // CROSSINGS
  xc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  xc_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  xc_sync u_core_ready_sync (
    .clk      (reg_clk),
    .data_in  (reset_n),
    .data_out (core_ready_sync)
  );

  // CORE HALF
  xc_reg_core u_core (
    .clk               (clk),
    .reset_n           (reset_n),
    .request_sync      (request_sync),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .read_data         (core_rdata),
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
