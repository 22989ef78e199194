`timescale 1ns/1ps

module xc_top_tb;

  localparam int PORTS = 6;
  localparam int SLOTS = 20;
  localparam int CLIENTS = 20;
  localparam int CLK_RECORDS = 1 << 17;
  localparam int REG_RECORDS = 1 << 15;
  localparam int PLAN_RECORDS = 1 << 13;
  localparam int STREAM = 1 << 16;
  localparam int EPOCHS = 48;
  localparam int WINDOWS = 16;
  localparam int EXPECTS = 1024;
  localparam int HISTORY = 64;                 // inbound rounds kept per port and slot
  localparam int MARGIN = 16;                  // cycles after a commit or reset during which clients may restart

  localparam logic [65:0] BLOCK_IDLE = {56'h0, 8'h1E, 2'b10};
  localparam logic [65:0] BLOCK_ERROR = {{8{7'h1E}}, 8'h1E, 2'b10};
  localparam logic [65:0] BLOCK_LOCAL_FAULT = {28'h0, 4'h0, 24'h010000, 8'h4B, 2'b10};
  localparam logic [65:0] BLOCK_REMOTE_FAULT = {28'h0, 4'h0, 24'h020000, 8'h4B, 2'b10};

  typedef enum logic [2:0] {KIND_IDLE, KIND_ERROR, KIND_FAULT, KIND_TAGGED, KIND_UNKNOWN} kind_t;

  // CLOCKS AND PINS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [131:0] rx_data [PORTS];
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_round;
  logic [131:0] tx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_round;
  logic [PORTS-1:0] tx_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  xc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_round   (rx_round[0]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_round   (rx_round[1]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_round   (rx_round[2]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_round   (rx_round[3]),
    .rx4_data    (rx_data[4]),
    .rx4_valid   (rx_valid[4]),
    .rx4_round   (rx_round[4]),
    .rx5_data    (rx_data[5]),
    .rx5_valid   (rx_valid[5]),
    .rx5_round   (rx_round[5]),
    .tx0_data    (tx_data[0]),
    .tx0_valid   (tx_valid[0]),
    .tx0_round   (tx_round[0]),
    .tx0_ready   (tx_ready[0]),
    .tx1_data    (tx_data[1]),
    .tx1_valid   (tx_valid[1]),
    .tx1_round   (tx_round[1]),
    .tx1_ready   (tx_ready[1]),
    .tx2_data    (tx_data[2]),
    .tx2_valid   (tx_valid[2]),
    .tx2_round   (tx_round[2]),
    .tx2_ready   (tx_ready[2]),
    .tx3_data    (tx_data[3]),
    .tx3_valid   (tx_valid[3]),
    .tx3_round   (tx_round[3]),
    .tx3_ready   (tx_ready[3]),
    .tx4_data    (tx_data[4]),
    .tx4_valid   (tx_valid[4]),
    .tx4_round   (tx_round[4]),
    .tx4_ready   (tx_ready[4]),
    .tx5_data    (tx_data[5]),
    .tx5_valid   (tx_valid[5]),
    .tx5_round   (tx_round[5]),
    .tx5_ready   (tx_ready[5]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [63:0] clk_mem [CLK_RECORDS];
  logic [127:0] reg_mem [REG_RECORDS];
  logic [127:0] plan_mem [PLAN_RECORDS];
  logic [131:0] rx_mem [PORTS * STREAM];
  logic [131:0] tx_mem [PORTS * STREAM];

  string test;
  string folder;
  real period_ns;
  int rounds;
  int clk_count;
  int reg_count;
  int clk_cycles;
  int rx_count [PORTS];
  int tx_count [PORTS];
  int transit_bound;
  bit loaded;
  int errors;
  int messages;
  int message_limit;

  // PLAN
  int epoch_count;
  int epoch_start [EPOCHS];
  int epoch_end [EPOCHS];
  bit epoch_valid [EPOCHS][PORTS][SLOTS];
  logic [4:0] epoch_client [EPOCHS][PORTS][SLOTS];
  logic [2:0] epoch_source [EPOCHS][PORTS][SLOTS];
  logic [4:0] epoch_source_slot [EPOCHS][PORTS][SLOTS];
  bit epoch_clean [EPOCHS][PORTS][SLOTS];
  bit epoch_fault [EPOCHS][PORTS][SLOTS];
  int exempt_count;
  int exempt_start [WINDOWS];
  int exempt_end [WINDOWS];
  int measure_start;
  int measure_end;
  int expect_count;
  int expect_index [EXPECTS];
  logic [31:0] expect_mask [EXPECTS];
  logic [31:0] expect_value [EXPECTS];
  logic [3:0] expect_kind [EXPECTS];

  task automatic fail(input string text);
    errors++;
    if (messages < message_limit)
      $display("ERROR test=%s %s", test, text);
    else if (messages == message_limit)
      $display("ERROR test=%s further messages suppressed", test);
    messages++;
  endtask

  task automatic load_plan();
    int epoch;
    int row;
    logic [127:0] word;
    epoch = -1;
    row = 0;
    epoch_count = 0;
    exempt_count = 0;
    expect_count = 0;
    measure_start = -1;
    measure_end = -1;
    rounds = 0;
    for (int k = 0; k < PORTS; k++) begin
      rx_count[k] = 0;
      tx_count[k] = 0;
    end
    for (int i = 0; i < PLAN_RECORDS; i++) begin
      word = plan_mem[i];
      if (word[127:124] == 4'd0)
        break;
      case (word[127:124])
        4'd1: begin
          rounds = int'(word[103:96]);
          clk_count = int'(word[95:64]);
          reg_count = int'(word[63:32]);
          clk_cycles = int'(word[31:0]);
        end
        4'd2: begin
          rx_count[word[98:96]] = int'(word[63:32]);
          tx_count[word[98:96]] = int'(word[31:0]);
        end
        4'd3: begin
          epoch = epoch_count;
          epoch_count++;
          epoch_start[epoch] = int'(word[63:32]);
          epoch_end[epoch] = int'(word[31:0]);
        end
        4'd4: begin
          epoch_valid[epoch][word[58:56]][word[52:48]] = word[44];
          epoch_clean[epoch][word[58:56]][word[52:48]] = word[40];
          epoch_fault[epoch][word[58:56]][word[52:48]] = word[41];
          epoch_client[epoch][word[58:56]][word[52:48]] = word[36:32];
          epoch_source[epoch][word[58:56]][word[52:48]] = word[26:24];
          epoch_source_slot[epoch][word[58:56]][word[52:48]] = word[20:16];
        end
        4'd5: begin
          exempt_start[exempt_count] = int'(word[63:32]);
          exempt_end[exempt_count] = int'(word[31:0]);
          exempt_count++;
        end
        4'd6: begin
          measure_start = int'(word[63:32]);
          measure_end = int'(word[31:0]);
        end
        4'd7: begin
          expect_kind[expect_count] = word[123:120];
          expect_index[expect_count] = int'(word[95:64]);
          expect_mask[expect_count] = word[63:32];
          expect_value[expect_count] = word[31:0];
          expect_count++;
        end
        default: break;
      endcase
    end
  endtask

  // BLOCK DECODE
  function automatic kind_t block_kind(input logic [65:0] block, output int port, output int slot,
                                       output int seq);
    logic [63:0] payload;
    payload = block[65:2];
    port = 0;
    slot = 0;
    seq = 0;
    if ($isunknown(block))
      return KIND_UNKNOWN;
    if (block == BLOCK_IDLE)
      return KIND_IDLE;
    if (block == BLOCK_ERROR)
      return KIND_ERROR;
    if (block == BLOCK_LOCAL_FAULT || block == BLOCK_REMOTE_FAULT)
      return KIND_FAULT;
    if (block[1:0] == 2'b01) begin
      if (payload[63:56] != 8'hD5)
        return KIND_UNKNOWN;
      port = int'(payload[55:53]);
      slot = int'(payload[52:48]);
      seq = int'(payload[47:32]);
    end else if (block[1:0] == 2'b10) begin
      port = int'(payload[63:61]);
      slot = int'(payload[60:56]);
      seq = int'(payload[55:40]);
    end else begin
      return KIND_UNKNOWN;
    end
    if (port >= PORTS || slot >= SLOTS)
      return KIND_UNKNOWN;
    return KIND_TAGGED;
  endfunction

  // An idle may be inserted after a block of the gap class.
  function automatic bit block_gap(input logic [65:0] block);
    logic [7:0] block_type;
    block_type = block[9:2];
    if (block[1:0] != 2'b10)
      return 1'b0;
    if (block_type == 8'h1E)
      return block[65:10] == '0;
    return block_type == 8'h4B || block_type == 8'h87 || block_type == 8'h99 || block_type == 8'hAA ||
           block_type == 8'hB4 || block_type == 8'hCC || block_type == 8'hD2 || block_type == 8'hE1 ||
           block_type == 8'hFF;
  endfunction

  // SCOREBOARD STATE
  logic [65:0] sent_block [PORTS][SLOTS][HISTORY];
  int sent_seq [PORTS][SLOTS][HISTORY];
  int sent_cycle [PORTS][SLOTS][HISTORY];
  bit sent_taken [PORTS][SLOTS][HISTORY];
  int in_seq [PORTS];
  int in_transfer [PORTS];
  bit in_marker [PORTS];
  int out_transfer [PORTS];
  bit out_marker [PORTS];

  int current_epoch;
  int pending_epoch;
  int next_epoch;
  int free_until [PORTS][CLIENTS];
  int slot_free_until [PORTS][SLOTS];
  bit last_valid [PORTS][CLIENTS];
  int last_seq [PORTS][CLIENTS];
  int last_slot [PORTS][CLIENTS];
  bit error_seen [PORTS][CLIENTS];
  int idles_seen [PORTS][CLIENTS];
  int idles_window [PORTS][CLIENTS];
  bit in_gap [PORTS][CLIENTS];
  bit was_free [PORTS][CLIENTS];

  longint matched;
  longint matched_window;
  longint transfers_checked;
  int max_transit;
  int blocks_tagged;
  int idles_inserted;

  function automatic bit exempt(input int cycle);
    for (int i = 0; i < exempt_count; i++)
      if (cycle >= exempt_start[i] && cycle < exempt_end[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_window(input int cycle);
    return measure_start >= 0 && cycle >= measure_start && cycle < measure_end;
  endfunction

  function automatic int seq_difference(input int later, input int earlier);
    int difference;
    difference = (later - earlier) & 16'hFFFF;
    return difference >= 32768 ? difference - 65536 : difference;
  endfunction

  task automatic clear_client(input int port, input int client);
    last_valid[port][client] = 1'b0;
    error_seen[port][client] = 1'b0;
    idles_seen[port][client] = 0;
    idles_window[port][client] = 0;
    in_gap[port][client] = 1'b1;
  endtask

  // A new epoch is pending from its commit request until MARGIN cycles after its acknowledge.
  // Clients whose slots change may restart inside that window, so their order is not checked there.
  task automatic epoch_events(input int cycle);
    if (pending_epoch >= 0 && cycle >= epoch_end[pending_epoch] + MARGIN) begin
      current_epoch = pending_epoch;
      pending_epoch = -1;
    end
    while (next_epoch < epoch_count && epoch_start[next_epoch] <= cycle) begin
      if (pending_epoch >= 0)
        current_epoch = pending_epoch;
      pending_epoch = next_epoch;
      next_epoch++;
      for (int port = 0; port < PORTS; port++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          bit was_used;
          bit now_used;
          was_used = current_epoch >= 0 && epoch_valid[current_epoch][port][slot];
          now_used = epoch_valid[pending_epoch][port][slot];
          if (was_used != now_used || (was_used && now_used &&
              (epoch_client[current_epoch][port][slot] != epoch_client[pending_epoch][port][slot] ||
               epoch_source[current_epoch][port][slot] != epoch_source[pending_epoch][port][slot] ||
               epoch_source_slot[current_epoch][port][slot] !=
               epoch_source_slot[pending_epoch][port][slot]))) begin
            slot_free_until[port][slot] = epoch_end[pending_epoch] + MARGIN;
            if (was_used)
              free_until[port][epoch_client[current_epoch][port][slot]] = epoch_end[pending_epoch] + MARGIN;
            if (now_used)
              free_until[port][epoch_client[pending_epoch][port][slot]] = epoch_end[pending_epoch] + MARGIN;
          end
        end
    end
  endtask

  task automatic record_inbound(input int port, input int cycle, input logic [131:0] data, input bit marker);
    int index;
    if (marker) begin
      in_seq[port] = (in_seq[port] + 1) & 16'hFFFF;
      in_transfer[port] = 0;
      in_marker[port] = 1'b1;
    end else begin
      in_transfer[port]++;
    end
    if (!in_marker[port] || in_transfer[port] >= SLOTS / 2)
      return;
    index = in_seq[port] % HISTORY;
    for (int lane = 0; lane < 2; lane++) begin
      int slot;
      int tag_port;
      int tag_slot;
      int tag_seq;
      kind_t kind;
      slot = 2 * in_transfer[port] + lane;
      sent_block[port][slot][index] = data[66*lane +: 66];
      sent_seq[port][slot][index] = in_seq[port];
      sent_cycle[port][slot][index] = cycle;
      sent_taken[port][slot][index] = 1'b0;
      kind = block_kind(data[66*lane +: 66], tag_port, tag_slot, tag_seq);
      if (kind == KIND_TAGGED && (tag_port != port || tag_slot != slot || tag_seq != in_seq[port]))
        fail($sformatf("cycle %0d rx%0d slot %0d: vector tag %0d.%0d.%0d out of step with round %0d",
                       cycle, port, slot, tag_port, tag_slot, tag_seq, in_seq[port]));
    end
  endtask

  // A client's blocks may leave in any of its slots, since insertion and deletion shift them.
  function automatic bit client_has_source(input int epoch, input int port, input int client, input int source,
                                           input int source_slot);
    for (int slot = 0; slot < SLOTS; slot++)
      if (epoch_valid[epoch][port][slot] && epoch_client[epoch][port][slot] == client &&
          epoch_source[epoch][port][slot] == source && epoch_source_slot[epoch][port][slot] == source_slot)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int slot_epoch(input int port, input int slot, input int source, input int source_slot);
    if (current_epoch >= 0 && epoch_valid[current_epoch][port][slot] &&
        client_has_source(current_epoch, port, int'(epoch_client[current_epoch][port][slot]), source, source_slot))
      return current_epoch;
    if (pending_epoch >= 0 && epoch_valid[pending_epoch][port][slot] &&
        client_has_source(pending_epoch, port, int'(epoch_client[pending_epoch][port][slot]), source, source_slot))
      return pending_epoch;
    return -1;
  endfunction

  function automatic int owner_epoch(input int port, input int slot);
    if (pending_epoch >= 0 && epoch_valid[pending_epoch][port][slot] &&
        (current_epoch < 0 || !epoch_valid[current_epoch][port][slot]))
      return pending_epoch;
    if (current_epoch >= 0 && epoch_valid[current_epoch][port][slot])
      return current_epoch;
    return -1;
  endfunction

  // Blocks of the client's stream strictly between the last matched one and this one.
  task automatic skipped_blocks(input int epoch, input int port, input int client, input int source,
                                input int seq, input int source_slot, input int cycle, output int idles,
                                output int lost);
    int span;
    idles = 0;
    lost = 0;
    span = seq_difference(seq, last_seq[port][client]);
    if (span > 16) begin
      lost = 1;
      return;
    end
    for (int step = 0; step <= span; step++) begin
      int round_seq;
      round_seq = (last_seq[port][client] + step) & 16'hFFFF;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int q;
        int index;
        if (!epoch_valid[epoch][port][slot] || epoch_client[epoch][port][slot] != client)
          continue;
        q = int'(epoch_source_slot[epoch][port][slot]);
        if (step == 0 && q <= last_slot[port][client])
          continue;
        if (step == span && q >= source_slot)
          continue;
        index = round_seq % HISTORY;
        if (sent_seq[source][q][index] == round_seq && sent_block[source][q][index] == BLOCK_IDLE)
          idles++;
        else
          lost++;
      end
    end
  endtask

  // The order of a client is checked afresh once its restart window has closed.
  task automatic track_free(input int port, input int client, input bit free);
    if (free) begin
      was_free[port][client] = 1'b1;
    end else if (was_free[port][client]) begin
      was_free[port][client] = 1'b0;
      clear_client(port, client);
    end
  endtask

  task automatic outbound_block(input int port, input int slot, input logic [65:0] block, input int cycle);
    kind_t kind;
    int source;
    int source_slot;
    int seq;
    int epoch;
    int client;
    int index;
    bit free;
    kind = block_kind(block, source, source_slot, seq);
    if (kind == KIND_UNKNOWN) begin
      fail($sformatf("cycle %0d tx%0d slot %0d: block %017h is neither a sent block, an idle nor the error block",
                     cycle, port, slot, block));
      return;
    end

    if (kind != KIND_TAGGED) begin
      epoch = owner_epoch(port, slot);
      if (epoch < 0) begin
        if (kind != KIND_ERROR && cycle > slot_free_until[port][slot])
          fail($sformatf("cycle %0d tx%0d slot %0d: slot without a client sends %017h, expected the error block",
                         cycle, port, slot, block));
        return;
      end
      client = int'(epoch_client[epoch][port][slot]);
      free = cycle <= free_until[port][client] || exempt(cycle);
      track_free(port, client, free);
      case (kind)
        KIND_IDLE: begin
          if (!free && !in_gap[port][client])
            fail($sformatf("cycle %0d tx%0d slot %0d: idle inside a frame of client %0d",
                           cycle, port, slot, client));
          idles_seen[port][client]++;
          if (in_window(cycle))
            idles_window[port][client]++;
        end
        KIND_ERROR: begin
          error_seen[port][client] = 1'b1;
          in_gap[port][client] = 1'b1;
          if (epoch_clean[epoch][port][slot] && !free)
            fail($sformatf("cycle %0d tx%0d slot %0d: error block for client %0d, which runs clean",
                           cycle, port, slot, client));
        end
        KIND_FAULT: begin
          in_gap[port][client] = 1'b1;
          if (!epoch_fault[epoch][port][slot] && !free)
            fail($sformatf("cycle %0d tx%0d slot %0d: fault ordered set for client %0d, which is not in fault",
                           cycle, port, slot, client));
        end
        default: ;
      endcase
      return;
    end

    // tagged block: exactly as sent, once, in its own slot, in order
    index = seq % HISTORY;
    if (sent_seq[source][source_slot][index] != seq || sent_block[source][source_slot][index] != block) begin
      fail($sformatf("cycle %0d tx%0d slot %0d: block %017h (rx%0d slot %0d round %0d) was never sent so",
                     cycle, port, slot, block, source, source_slot, seq));
      return;
    end
    if (sent_taken[source][source_slot][index]) begin
      fail($sformatf("cycle %0d tx%0d slot %0d: block of rx%0d slot %0d round %0d sent twice",
                     cycle, port, slot, source, source_slot, seq));
      return;
    end
    sent_taken[source][source_slot][index] = 1'b1;
    blocks_tagged++;
    if (!exempt(cycle)) begin
      int transit;
      transit = cycle - sent_cycle[source][source_slot][index];
      if (transit > max_transit)
        max_transit = transit;
      if (transit > transit_bound)
        fail($sformatf("cycle %0d tx%0d slot %0d: block of rx%0d slot %0d round %0d took %0d cycles, bound %0d",
                       cycle, port, slot, source, source_slot, seq, transit, transit_bound));
    end
    epoch = slot_epoch(port, slot, source, source_slot);
    if (epoch < 0) begin
      fail($sformatf("cycle %0d tx%0d slot %0d: block of rx%0d slot %0d round %0d in a slot of another client",
                     cycle, port, slot, source, source_slot, seq));
      return;
    end
    client = int'(epoch_client[epoch][port][slot]);
    if (epoch_fault[epoch][port][slot])
      return;
    free = cycle <= free_until[port][client] || exempt(cycle);
    track_free(port, client, free);
    if (!free && last_valid[port][client]) begin
      int difference;
      int idles;
      int lost;
      int credit;
      difference = seq_difference(seq, last_seq[port][client]);
      if (difference < 0 || (difference == 0 && source_slot <= last_slot[port][client])) begin
        fail($sformatf("cycle %0d tx%0d slot %0d: client %0d block of round %0d slot %0d after round %0d slot %0d",
                       cycle, port, slot, client, seq, source_slot, last_seq[port][client],
                       last_slot[port][client]));
      end else begin
        skipped_blocks(epoch, port, client, source, seq, source_slot, cycle, idles, lost);
        if (lost > 0 && !error_seen[port][client])
          fail($sformatf("cycle %0d tx%0d slot %0d: client %0d lost %0d blocks other than idles before round %0d slot %0d",
                         cycle, port, slot, client, lost, seq, source_slot));
        credit = idles < idles_seen[port][client] ? idles : idles_seen[port][client];
        matched += credit;
        if (idles_seen[port][client] > idles)
          idles_inserted += idles_seen[port][client] - idles;
        if (in_window(cycle) || idles_window[port][client] > 0)
          matched_window += credit < idles_window[port][client] ? credit : idles_window[port][client];
      end
    end
    last_valid[port][client] = 1'b1;
    last_seq[port][client] = seq;
    last_slot[port][client] = source_slot;
    error_seen[port][client] = 1'b0;
    idles_seen[port][client] = 0;
    idles_window[port][client] = 0;
    in_gap[port][client] = block_gap(block);
    matched++;
    if (in_window(cycle))
      matched_window++;
  endtask

  task automatic outbound_transfer(input int port, input logic [131:0] data, input bit marker,
                                   input int cycle);
    if (marker) begin
      out_transfer[port] = 0;
      out_marker[port] = 1'b1;
    end else begin
      out_transfer[port]++;
    end
    transfers_checked++;
    if (!out_marker[port])
      return;
    if (out_transfer[port] >= SLOTS / 2) begin
      fail($sformatf("cycle %0d tx%0d: eleventh transfer without tx_round", cycle, port));
      return;
    end
    for (int lane = 0; lane < 2; lane++)
      outbound_block(port, 2 * out_transfer[port] + lane, data[66*lane +: 66], cycle);
  endtask

  // LOAD
  initial begin
    errors = 0;
    messages = 0;
    loaded = 1'b0;
    matched = 0;
    matched_window = 0;
    transfers_checked = 0;
    max_transit = 0;
    blocks_tagged = 0;
    idles_inserted = 0;
    current_epoch = -1;
    pending_epoch = -1;
    next_epoch = 0;
    for (int port = 0; port < PORTS; port++) begin
      in_seq[port] = 0;
      in_transfer[port] = 0;
      in_marker[port] = 1'b0;
      out_transfer[port] = 0;
      out_marker[port] = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        free_until[port][client] = 0;
        was_free[port][client] = 1'b0;
        clear_client(port, client);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_free_until[port][slot] = 0;
        for (int i = 0; i < HISTORY; i++) begin
          sent_seq[port][slot][i] = -1;
          sent_taken[port][slot][i] = 1'b0;
          sent_cycle[port][slot][i] = 0;
          sent_block[port][slot][i] = '0;
        end
      end
    end
    for (int e = 0; e < EPOCHS; e++)
      for (int port = 0; port < PORTS; port++)
        for (int slot = 0; slot < SLOTS; slot++)
          epoch_valid[e][port][slot] = 1'b0;
    for (int i = 0; i < PLAN_RECORDS; i++)
      plan_mem[i] = '0;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("messages=%d", message_limit))
      message_limit = 40;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.914;
    folder = {"tests/cases/", test};
    $readmemh({folder, "/plan.hex"}, plan_mem);
    load_plan();
    if (rounds != 3 && rounds != 4) begin
      $display("BENCH FAIL test=%s: no vectors in %s", test, folder);
      $finish;
    end
    transit_bound = rounds == 3 ? 94 : 115;
    $readmemh({folder, "/clk.hex"}, clk_mem);
    $readmemh({folder, "/reg.hex"}, reg_mem);
    for (int k = 0; k < PORTS; k++) begin
      if (rx_count[k] > STREAM || tx_count[k] > STREAM) begin
        $display("BENCH FAIL test=%s: port %0d streams exceed the bench's memories", test, k);
        $finish;
      end
      if (rx_count[k] > 0)
        $readmemh($sformatf("%s/rx%0d.hex", folder, k), rx_mem, k * STREAM);
      if (tx_count[k] > 0)
        $readmemh($sformatf("%s/tx%0d.hex", folder, k), tx_mem, k * STREAM);
    end
    if (clk_count > CLK_RECORDS || reg_count > REG_RECORDS || clk_count == 0 || reg_count == 0) begin
      $display("BENCH FAIL test=%s: record counts %0d and %0d do not fit", test, clk_count, reg_count);
      $finish;
    end
    $display("test=%s: %0d clk cycles, ROUNDS %0d, %0d epochs, %0d register checks", test, clk_cycles, rounds,
             epoch_count, expect_count);
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(real'(clk_cycles + 2000) * period_ns);
    $display("ERROR test=%s watchdog: vectors not finished at %0t", test, $time);
    $display("BENCH FAIL");
    $finish;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (loaded);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (loaded);
    #1.234;
    forever begin
      reg_clk = 1'b1;
      #2.5 reg_clk = 1'b0;
      #2.5;
    end
  end

  // CLK DOMAIN PLAYER
  int clk_record;
  int clk_left;
  logic [63:0] clk_word;
  int clk_edge;
  bit clk_done;
  int rx_pointer [PORTS];
  int tx_pointer [PORTS];
  logic [131:0] tx_expected [PORTS];
  logic [131:0] tx_previous [PORTS];
  logic [PORTS-1:0] tx_valid_previous;
  logic [PORTS-1:0] tx_round_previous;
  int core_low_edge;
  bit clk_checking;

  task automatic next_clk_record();
    if (clk_left == 0) begin
      clk_word = clk_mem[clk_record];
      clk_left = int'(clk_word[63:48]);
      clk_record++;
    end
    clk_left--;
  endtask

  task automatic apply_clk_inputs(input int edge_number);
    rst_n = clk_word[47];
    if (!clk_word[47])
      core_low_edge = edge_number;
    for (int k = 0; k < PORTS; k++) begin
      rx_valid[k] = clk_word[40 + k];
      rx_round[k] = clk_word[34 + k];
      tx_ready[k] = clk_word[28 + k];
      if (clk_word[40 + k]) begin
        if (rx_pointer[k] >= rx_count[k]) begin
          fail($sformatf("edge %0d rx%0d: inbound vectors exhausted", edge_number, k));
          rx_data[k] = '0;
        end else begin
          rx_data[k] = rx_mem[k * STREAM + rx_pointer[k]];
          rx_pointer[k]++;
        end
        record_inbound(k, edge_number, rx_data[k], clk_word[34 + k]);
      end else begin
        rx_data[k] = {2{{8'h5A, 56'hC3C3_C3C3_C3C3_C3}, 2'b11}};
      end
    end
  endtask

  task automatic compare_clk_outputs(input int edge_number);
    for (int k = 0; k < PORTS; k++) begin
      bit expected_valid;
      expected_valid = clk_word[22 + k];
      if ($isunknown(tx_valid[k]) || tx_valid[k] !== expected_valid)
        fail($sformatf("cycle %0d tx%0d_valid: expected %0d, got %b", edge_number, k, expected_valid,
                       tx_valid[k]));
      if (clk_word[4 + k] && tx_round[k] !== clk_word[16 + k])
        fail($sformatf("cycle %0d tx%0d_round: expected %0d, got %b", edge_number, k, clk_word[16 + k],
                       tx_round[k]));
      if (!expected_valid)
        continue;
      if (clk_word[10 + k]) begin
        if (tx_pointer[k] >= tx_count[k]) begin
          fail($sformatf("cycle %0d tx%0d: expected vectors exhausted", edge_number, k));
          continue;
        end
        tx_expected[k] = tx_mem[k * STREAM + tx_pointer[k]];
        tx_pointer[k]++;
      end
      if (tx_data[k] !== tx_expected[k])
        fail($sformatf("cycle %0d tx%0d_data: expected %033h, got %033h", edge_number, k, tx_expected[k],
                       tx_data[k]));
    end
  endtask

  // Outputs after a reset has acted: tx_valid held until taken, no X on control outputs.
  task automatic port_assertions(input int edge_number);
    for (int k = 0; k < PORTS; k++) begin
      if ($isunknown(tx_valid[k]) || $isunknown(tx_round[k]))
        fail($sformatf("cycle %0d tx%0d: X on tx_valid or tx_round", edge_number, k));
      if (tx_valid_previous[k] && !tx_ready[k] && edge_number - core_low_edge > 8 &&
          (!tx_valid[k] || tx_data[k] !== tx_previous[k] || tx_round[k] !== tx_round_previous[k]))
        fail($sformatf("cycle %0d tx%0d: offered transfer changed or withdrawn before tx_ready", edge_number, k));
    end
  endtask

  initial begin
    clk_record = 0;
    clk_left = 0;
    clk_edge = 0;
    clk_done = 1'b0;
    clk_checking = 1'b0;
    core_low_edge = -100;
    tx_valid_previous = '0;
    tx_round_previous = '0;
    rst_n = 1'b0;
    rx_valid = '0;
    rx_round = '0;
    tx_ready = '0;
    for (int k = 0; k < PORTS; k++) begin
      rx_pointer[k] = 0;
      tx_pointer[k] = 0;
      rx_data[k] = '0;
      tx_expected[k] = '0;
      tx_previous[k] = '0;
    end
    wait (loaded);
    next_clk_record();
    epoch_events(0);
    apply_clk_inputs(0);
    forever begin
      @(negedge clk);
      if (clk_word[46]) begin
        compare_clk_outputs(clk_edge);
        if (clk_checking)
          port_assertions(clk_edge);
        clk_checking = 1'b1;
      end
      if (clk_record >= clk_count && clk_left == 0) begin
        clk_done = 1'b1;
        break;
      end
      for (int k = 0; k < PORTS; k++) begin
        tx_previous[k] = tx_data[k];
      end
      tx_valid_previous = clk_word[46] ? tx_valid : '0;
      tx_round_previous = tx_round;
      begin
        bit checked;
        checked = clk_word[46];
        clk_edge++;
        next_clk_record();
        epoch_events(clk_edge);
        apply_clk_inputs(clk_edge);
        if (!rst_n)
          for (int k = 0; k < PORTS; k++)
            out_marker[k] = 1'b0;
        if (checked)
          for (int k = 0; k < PORTS; k++)
            if (tx_valid[k] === 1'b1 && tx_ready[k])
              outbound_transfer(k, tx_data[k], tx_round[k], clk_edge);
      end
    end
  end

  // REG DOMAIN PLAYER
  int reg_record;
  int reg_left;
  logic [127:0] reg_word;
  int reg_edge;
  bit reg_done;
  bit reg_ack_previous;
  int ack_count;
  int expect_pointer;
  int reg_low_edge;
  int core_low_reg_edge;

  task automatic next_reg_record();
    if (reg_left == 0) begin
      reg_word = reg_mem[reg_record];
      reg_left = int'(reg_word[127:112]);
      reg_record++;
    end
    reg_left--;
  endtask

  task automatic apply_reg_inputs(input int edge_number);
    reg_rst_n = reg_word[111];
    reg_req = reg_word[110];
    reg_write = reg_word[109];
    reg_addr = reg_word[75:64];
    reg_wdata = reg_word[63:32];
    if (!reg_word[111])
      reg_low_edge = edge_number;
  endtask

  task automatic compare_reg_outputs(input int edge_number);
    if ($isunknown(reg_ack) || reg_ack !== reg_word[107])
      fail($sformatf("reg cycle %0d reg_ack: expected %0d, got %b", edge_number, reg_word[107], reg_ack));
    if (reg_word[106] && reg_rdata !== reg_word[31:0])
      fail($sformatf("reg cycle %0d reg_rdata: expected %08h, got %08h", edge_number, reg_word[31:0],
                     reg_rdata));
  endtask

  // Four-phase handshake: reg_ack rises only on a held request and falls only once it is dropped,
  // except while a reset of either domain is clearing the crossing.
  task automatic handshake_assertions(input int edge_number);
    bit resetting;
    resetting = edge_number - reg_low_edge <= 4 || edge_number - core_low_reg_edge <= 4;
    if (reg_ack === 1'b1 && !reg_ack_previous && !reg_req && !resetting)
      fail($sformatf("reg cycle %0d: reg_ack rose without a request", edge_number));
    if (reg_ack === 1'b0 && reg_ack_previous && reg_req && !resetting)
      fail($sformatf("reg cycle %0d: reg_ack fell while the request was held", edge_number));
  endtask

  task automatic register_checks(input int edge_number);
    if (reg_ack !== 1'b1 || reg_ack_previous)
      return;
    ack_count++;
    while (expect_pointer < expect_count && expect_index[expect_pointer] < ack_count) begin
      fail($sformatf("register check %0d was never reached", expect_pointer));
      expect_pointer++;
    end
    while (expect_pointer < expect_count && expect_index[expect_pointer] == ack_count) begin
      logic [31:0] masked;
      masked = reg_rdata & expect_mask[expect_pointer];
      if (expect_kind[expect_pointer] == 4'd0 && masked !== expect_value[expect_pointer])
        fail($sformatf("reg cycle %0d: access %0d reads %08h under mask %08h, the specification gives %08h",
                       edge_number, ack_count, masked, expect_mask[expect_pointer], expect_value[expect_pointer]));
      if (expect_kind[expect_pointer] == 4'd1 && masked === '0)
        fail($sformatf("reg cycle %0d: access %0d reads zero under mask %08h, expected a count",
                       edge_number, ack_count, expect_mask[expect_pointer]));
      expect_pointer++;
    end
  endtask

  initial begin
    reg_record = 0;
    reg_left = 0;
    reg_edge = 0;
    reg_done = 1'b0;
    reg_ack_previous = 1'b0;
    ack_count = 0;
    expect_pointer = 0;
    reg_low_edge = -100;
    core_low_reg_edge = -100;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (loaded);
    next_reg_record();
    apply_reg_inputs(0);
    forever begin
      @(negedge reg_clk);
      if (reg_word[108]) begin
        compare_reg_outputs(reg_edge);
        handshake_assertions(reg_edge);
        register_checks(reg_edge);
        reg_ack_previous = reg_ack === 1'b1;
      end
      if (reg_record >= reg_count && reg_left == 0) begin
        reg_done = 1'b1;
        break;
      end
      reg_edge++;
      next_reg_record();
      apply_reg_inputs(reg_edge);
    end
  end

  // The core reset as seen from reg_clk, for the handshake assertion.
  always @(posedge reg_clk)
    if (clk_edge - core_low_edge <= 40)
      core_low_reg_edge = reg_edge;

  // END OF RUN
  initial begin
    wait (loaded);
    wait (clk_done && reg_done);
    for (int k = 0; k < PORTS; k++)
      if (rx_pointer[k] != rx_count[k] || tx_pointer[k] != tx_count[k])
        fail($sformatf("port %0d: %0d of %0d inbound and %0d of %0d outbound vectors used", k, rx_pointer[k],
                       rx_count[k], tx_pointer[k], tx_count[k]));
    if (expect_pointer != expect_count)
      fail($sformatf("%0d of %0d register checks reached", expect_pointer, expect_count));
    $display("test=%s: %0d transfers, %0d client blocks matched, %0d idles inserted", test, transfers_checked,
             matched, idles_inserted);
    $display("FIGURE cycles %0d", clk_edge);
    if (blocks_tagged > 0)
      $display("FIGURE max_transit_cycles %0d", max_transit);
    if (measure_start >= 0) begin
      real rate;
      rate = real'(matched_window) / real'(measure_end - measure_start);
      $display("FIGURE blocks_per_cycle %0.3f", rate);
      $display("FIGURE measure_start_ns %0.1f", real'(measure_start) * period_ns);
      $display("FIGURE measure_end_ns %0.1f", real'(measure_end) * period_ns);
      if (rate < 8.57)
        fail($sformatf("blocks_per_cycle %0.4f below 8.57", rate));
    end
    if (errors > 0)
      $display("BENCH FAIL test=%s: %0d errors", test, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
