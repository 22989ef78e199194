// Four-state reset test of xc_top: control outputs must be known once each reset has been held for its minimum length.
`timescale 1ns/1ps
module xc_reset_x_tb;

  localparam int PORTS = 6;

  // CLOCKS
  // clk runs at 914 ps. reg_clk runs at 5 ns from a phase given on the command line,
  // and is started with the resets below.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real  reg_phase_ns;

  always #0.457 clk = ~clk;

  // STIMULUS
  // Control inputs are idle and known; data inputs stay unknown throughout.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [131:0] rx_data [PORTS];
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_round = '0;
  logic [PORTS-1:0] tx_ready = '1;
  logic [131:0] tx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_round;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      rx_data[k] = 'x;
    end
  end

  // DESIGN
  xc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rx0_data  (rx_data[0]), .rx0_valid (rx_valid[0]), .rx0_round (rx_round[0]),
    .tx0_data  (tx_data[0]), .tx0_valid (tx_valid[0]), .tx0_round (tx_round[0]), .tx0_ready (tx_ready[0]),
    .rx1_data  (rx_data[1]), .rx1_valid (rx_valid[1]), .rx1_round (rx_round[1]),
    .tx1_data  (tx_data[1]), .tx1_valid (tx_valid[1]), .tx1_round (tx_round[1]), .tx1_ready (tx_ready[1]),
    .rx2_data  (rx_data[2]), .rx2_valid (rx_valid[2]), .rx2_round (rx_round[2]),
    .tx2_data  (tx_data[2]), .tx2_valid (tx_valid[2]), .tx2_round (tx_round[2]), .tx2_ready (tx_ready[2]),
    .rx3_data  (rx_data[3]), .rx3_valid (rx_valid[3]), .rx3_round (rx_round[3]),
    .tx3_data  (tx_data[3]), .tx3_valid (tx_valid[3]), .tx3_round (tx_round[3]), .tx3_ready (tx_ready[3]),
    .rx4_data  (rx_data[4]), .rx4_valid (rx_valid[4]), .rx4_round (rx_round[4]),
    .tx4_data  (tx_data[4]), .tx4_valid (tx_valid[4]), .tx4_round (tx_round[4]), .tx4_ready (tx_ready[4]),
    .rx5_data  (rx_data[5]), .rx5_valid (rx_valid[5]), .rx5_round (rx_round[5]),
    .tx5_data  (tx_data[5]), .tx5_valid (tx_valid[5]), .tx5_round (tx_round[5]), .tx5_ready (tx_ready[5]),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // RESETS
  // Both pins fall at time zero, from the all-X start, and each rises a quarter
  // period after its minimum length has passed.
  int  core_cycles;
  int  reg_cycles;
  int  run_cycles;
  bit  core_checked = 1'b0;
  bit  reg_checked = 1'b0;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 16;
    if (!$value$plusargs("reg_cycles=%d", reg_cycles)) reg_cycles = 40;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 1500;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) reg_phase_ns = 0.0;
    $display("RESET-X START core_cycles=%0d reg_cycles=%0d reg_phase_ns=%0.3f", core_cycles, reg_cycles, reg_phase_ns);
    fork
      begin
        #(reg_phase_ns);
        forever #2.5 reg_clk = ~reg_clk;
      end
      begin
        #(core_cycles * 0.914);
        core_checked = 1'b1;
        #0.228 rst_n = 1'b1;
        $display("RESET-X RELEASE rst_n at %0.3f ns", $realtime);
      end
      begin
        #(reg_phase_ns + reg_cycles * 5.0);
        reg_checked = 1'b1;
        #1.25 reg_rst_n = 1'b1;
        $display("RESET-X RELEASE reg_rst_n at %0.3f ns", $realtime);
      end
    join_none
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, from the end of the
  // minimum length of their domain's reset.
  localparam int OUTPUTS = 2 * PORTS + 2;

  string names [OUTPUTS];
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first [OUTPUTS];
  real   last [OUTPUTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      names[2 * k] = $sformatf("tx%0d_valid", k);
      names[2 * k + 1] = $sformatf("tx%0d_round", k);
    end
    names[2 * PORTS] = "scan_out";
    names[2 * PORTS + 1] = "reg_ack";
    for (int n = 0; n < OUTPUTS; n++) begin
      samples[n] = 0;
      unknown[n] = 0;
    end
  end

  task automatic sample(int n, logic value);
    samples[n]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[n] == 0) first[n] = $realtime;
      last[n] = $realtime;
      unknown[n]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      for (int k = 0; k < PORTS; k++) begin
        sample(2 * k, tx_valid[k]);
        sample(2 * k + 1, tx_round[k]);
      end
      sample(2 * PORTS, ^scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      sample(2 * PORTS + 1, reg_ack);
    end
  end

  initial begin
    int total;
    wait (core_checked && reg_checked);
    repeat (run_cycles) @(posedge clk);
    total = 0;
    for (int n = 0; n < OUTPUTS; n++) begin
      if (unknown[n] > 0) begin
        $display("RESET-X UNKNOWN %s in %0d of %0d samples, %0.3f to %0.3f ns",
                 names[n], unknown[n], samples[n], first[n], last[n]);
      end
      total += unknown[n];
    end
    $display("RESET-X DONE core_samples=%0d reg_samples=%0d unknown=%0d at %0.3f ns",
             samples[0], samples[2 * PORTS + 1], total, $realtime);
    $finish;
  end

endmodule
