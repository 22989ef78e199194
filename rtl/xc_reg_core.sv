// Core clock half of the register port with the top registers and the cfg bus master.
module xc_reg_core
  import xc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                request_sync,
  input  logic                held_write,
  input  logic [11:0]         held_addr,
  input  logic [31:0]         held_wdata,
  output logic                acknowledge,
  output logic [31:0]         read_data,        // changes only as acknowledge rises
  // assigner
  output logic                command_start,
  output logic                command_commit,
  output logic [31:0]         command_word,
  input  logic                command_done,
  input  logic [31:0]         status,
  output logic                client_write,
  output logic [2:0]          client_port,
  output logic [4:0]          client_slot,
  output logic [5:0]          client_value,     // valid and client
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

  localparam logic [31:0] ID_VALUE = 32'h5843_0001;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(PORTS), 4'd0, 4'(ROUNDS)};

  logic             busy;
  logic             first;              // access captured at the last edge
  logic             abandoned;          // request fell during the access
  logic [2:0]       cycle;
  logic             write;
  logic [11:0]      address;
  logic [31:0]      wdata;
  logic [2:0]       partition;
  logic [8:0]       offset;
  logic             partition_access;
  logic             assigner_access;
  logic             top_access;
  logic             finish;
  logic             answering;          // finish that raises the acknowledge
  logic [31:0]      top_data;
  logic [PORTS-1:0] master_select;
  logic             master_write;
  logic [11:0]      master_addr;
  logic [31:0]      master_wdata;
  logic [31:0]      rdata_any;
  logic             return_ack;
  logic [31:0]      return_data;
  logic             return_early;
  logic [31:0]      return_early_data;
  logic             starting;           // a new access is captured at this edge
  logic [2:0]       start_partition;
  logic             start_forward;

  // ADDRESS DECODE
  // The held request is decoded once more at the capture edge, so that a partition
  // access leaves on the cfg bus at that edge and the partition takes it at s+3.
  assign starting = !busy && !acknowledge && request_sync;
  assign start_partition = held_addr[11:9] - 3'd1;
  assign start_forward = held_addr[11:9] != 3'd0 && held_addr[11:9] != 3'd7
                         && !(held_write && held_addr[8:6] != 3'd0 && held_addr[8] == 1'b0);

  assign partition = address[11:9] - 3'd1;
  assign offset = address[8:0];
  assign partition_access = address[11:9] != 3'd0 && address[11:9] != 3'd7;
  assign assigner_access = write && (address == 12'h002 || address == 12'h003);
  assign top_access = !partition_access && !assigner_access;

  always_comb begin
    case (address)
      12'h000: top_data = ID_VALUE;
      12'h001: top_data = CONFIG_VALUE;
      12'h004: top_data = status;
      default: top_data = '0;
    endcase
  end

  // ACCESS SEQUENCE
  // Fixed access times from the synchronized request: the capture edge is 1,
  // a top register acknowledges at 2, a partition register at 8, and the
  // assigner decides for commands and commits.
  assign finish = busy && ((top_access && first) || (partition_access && cycle == 3'd7) || (assigner_access && command_done));
  assign answering = reset_n && finish && request_sync && !abandoned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      first <= 1'b0;
      abandoned <= 1'b0;
      cycle <= '0;
      acknowledge <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else begin
      first <= 1'b0;
      if (!busy && !acknowledge && request_sync) begin
        busy <= 1'b1;
        first <= 1'b1;
        cycle <= 3'd1;
        write <= held_write;
        address <= held_addr;
      end
      if (busy) begin
        cycle <= cycle + 3'd1;
        if (!request_sync) begin
          abandoned <= 1'b1;
        end
      end
      if (finish) begin
        busy <= 1'b0;
        abandoned <= 1'b0;
        acknowledge <= request_sync && !abandoned;
      end
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  // No reset: the data of an acknowledge that reaches reg_clk just as the core
  // enters reset must still be the access's own. It changes only as the
  // acknowledge rises.
  always_ff @(posedge clk) begin
    if (answering) begin
      if (write) begin
        read_data <= '0;
      end else if (partition_access) begin
        read_data <= return_ack ? return_data : '0;
      end else begin
        read_data <= top_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && !acknowledge && request_sync) begin
      wdata <= held_wdata;
    end
  end

  // ASSIGNER REQUESTS
  assign command_start = first && assigner_access;
  assign command_commit = address[0];
  assign command_word = wdata;

  // CLIENT TABLE WRITES FOR THE ORDER CHECK
  assign client_write = first && partition_access && write && offset[8:5] == 4'd0 && offset[4:0] < 5'(SLOTS);
  assign client_port = partition;
  assign client_slot = offset[4:0];
  assign client_value = {wdata[8], wdata[4:0]};

  // CFG BUS MASTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      master_select <= '0;
      master_write <= 1'b0;
      master_addr <= '0;
      master_wdata <= '0;
    end else begin
      master_select <= '0;
      if (starting && start_forward) begin
        master_select[start_partition] <= 1'b1;
        master_write <= held_write;
        master_addr <= held_addr;
        master_wdata <= held_wdata;
      end else if (assign_cfg_valid) begin
        master_select[assign_cfg_port] <= 1'b1;
        master_write <= 1'b1;
        master_addr <= {assign_cfg_port + 3'd1, assign_cfg_offset};
        master_wdata <= assign_cfg_data;
      end
    end
  end

  // CFG BUS SPINE STAGE
  // The bus crosses the whole spine, so it is registered once more on its way
  // and reaches the partitions one cycle after the master.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= master_select;
      cfg_write <= master_write;
      cfg_addr <= master_addr;
      cfg_wdata <= master_wdata;
    end
  end

  // CFG RETURN
  // Only the addressed partition drives a nonzero read data, and only in its
  // acknowledge cycle, so the six returns are ORed. The return is registered twice,
  // which keeps a partition access's acknowledge at s+8.
  always_comb begin
    rdata_any = '0;
    for (int port = 0; port < PORTS; port++) begin
      rdata_any = rdata_any | cfg_rdata[port * 32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_early <= 1'b0;
      return_early_data <= '0;
      return_ack <= 1'b0;
      return_data <= '0;
    end else begin
      return_early <= |cfg_ack;
      return_early_data <= rdata_any;
      return_ack <= return_early;
      return_data <= return_early_data;
    end
  end

endmodule
