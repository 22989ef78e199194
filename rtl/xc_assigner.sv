// Middle-slot assigner: connect, disconnect and commit with the client order check.
module xc_assigner
  import xc_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  // register port
  input  logic              start,         // high in the cycle after the capture edge
  input  logic              commit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       word,          // COMMAND value, stable during the access
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              done,          // the register port acknowledges at the next edge
  output logic [31:0]       status,
  input  logic              client_write,  // CLIENT_SHADOW write seen on its way
  input  logic [2:0]        client_port,
  input  logic [4:0]        client_slot,
  input  logic [5:0]        client_value,
  // partition map writes through the cfg bus
  output logic              cfg_valid,
  output logic [2:0]        cfg_port,
  output logic [8:0]        cfg_offset,
  output logic [31:0]       cfg_data,
  // plane map writes
  output logic [PLANES-1:0] map_write,
  output logic [2:0]        map_output,
  output logic [3:0]        map_entry,
  output logic [3:0]        map_value,
  // round timer
  output logic              swap_request,
  input  logic              swap_taken
);

  localparam logic [1:0] OP_CONNECT = 2'd1;
  localparam logic [1:0] OP_DISCONNECT = 2'd2;
  localparam logic [3:0] CODE_ACCEPTED = 4'd0;
  localparam logic [3:0] CODE_INGRESS_USED = 4'd1;
  localparam logic [3:0] CODE_EGRESS_USED = 4'd2;
  localparam logic [3:0] CODE_EGRESS_UNUSED = 4'd3;
  localparam logic [3:0] CODE_RANGE = 4'd4;
  localparam logic [3:0] CODE_ORDER = 4'd5;
  localparam logic [8:0] INGRESS_MAP_SHADOW = 9'h040;
  localparam logic [8:0] EGRESS_MAP_SHADOW = 9'h0C0;
  localparam int COMMAND_CYCLES = 16;      // capture edge to acknowledge
  localparam int COMMIT_TAIL = 28;         // E(Fs) to acknowledge

  // TABLES
  logic [MIDDLE-1:0] ingress_busy [PORTS];
  logic [MIDDLE-1:0] egress_busy [PORTS];
  logic [SLOTS-1:0]  ingress_used [PORTS];
  logic              owner_valid [PORTS][SLOTS];    // egress slot owners
  logic [2:0]        owner_port [PORTS][SLOTS];
  logic [4:0]        owner_slot [PORTS][SLOTS];
  logic [5:0]        owner_middle [PORTS][SLOTS];
  logic [5:0]        client_table [PORTS][SLOTS];   // copy of every CLIENT_SHADOW

  // STATUS
  logic [3:0]  status_code;
  logic [5:0]  status_middle;
  logic [15:0] status_commits;

  // COMMAND PIPELINE
  logic [1:0]        word_op;
  logic [2:0]        word_ingress_port;
  logic [4:0]        word_ingress_slot;
  logic [2:0]        word_egress_port;
  logic [4:0]        word_egress_slot;
  logic              word_connect;
  logic              word_disconnect;
  logic [SLOTS-1:0]  word_ingress_hot;           // slot indexes, one-hot
  logic [SLOTS-1:0]  read_hot;
  logic              row_read_ingress_used [PORTS];
  logic              row_read_valid [PORTS];
  logic [2:0]        row_read_port [PORTS];
  logic [4:0]        row_read_slot [PORTS];
  logic [5:0]        row_read_middle [PORTS];
  logic [5:0]        row_read_client [PORTS];
  logic              row_ingress_used [PORTS];   // selected slot of every port
  logic              row_owner_valid [PORTS];
  logic [2:0]        row_owner_port [PORTS];
  logic [4:0]        row_owner_slot [PORTS];
  logic [5:0]        row_owner_middle [PORTS];
  logic [5:0]        row_client [PORTS];
  logic [MIDDLE-1:0] lookup_free;
  logic              stage_decode;
  logic              stage0;
  logic              stage1;
  logic              connect1;
  logic              disconnect1;
  logic [2:0]        ingress_port1;
  logic [4:0]        ingress_slot1;
  logic [2:0]        egress_port1;
  logic [4:0]        egress_slot1;
  logic              ingress_used1;
  logic              owner_valid1;
  logic [2:0]        owner_port1;
  logic [4:0]        owner_slot1;
  logic [5:0]        owner_middle1;
  logic [MIDDLE-1:0] free1;
  logic [5:0]        lowest_free;
  logic              stage2;
  logic              connect2;
  logic [3:0]        code2;
  logic [2:0]        egress_port2;
  logic [4:0]        egress_slot2;
  logic [2:0]        ingress_port2;        // new connection's, or the owner's
  logic [4:0]        ingress_slot2;
  logic [5:0]        middle2;              // new middle slot, or the owner's
  logic [1:0]        plane2;
  logic [3:0]        entry2;
  logic [PORTS-1:0]  set_ingress_port;     // one-hot table write selects
  logic [PORTS-1:0]  set_egress_port;
  logic [PORTS-1:0]  clear_ingress_port;
  logic [PORTS-1:0]  clear_egress_port;
  logic [MIDDLE-1:0] update_middle;
  logic [SLOTS-1:0]  update_ingress_slot;
  logic [SLOTS-1:0]  update_egress_slot;
  logic [2:0]        update_owner_port;
  logic [4:0]        update_owner_slot;
  logic [5:0]        update_owner_middle;
  logic              command_active;
  logic              accepted;
  logic [4:0]        count;
  logic [2:0]        egress_write_port;
  logic [8:0]        egress_write_offset;
  logic [31:0]       egress_write_data;

  // COMMIT CHECK
  logic              check_run;
  logic [2:0]        check_port;
  logic [4:0]        check_slot;
  logic              check_valid0;
  logic              check_last0;
  logic [2:0]        check_port0;
  logic [4:0]        check_position0;
  logic              check_valid;
  logic              check_last;
  logic [4:0]        check_position;
  logic              check_connected;
  logic [2:0]        check_in_port;
  logic [4:0]        check_in_slot;
  logic [31:0]       check_client_hot;     // valid client id, one-hot
  logic              check_conflict;
  logic              check_end;
  logic              check_fail;
  logic              check_refused;
  logic [31:0]       client_seen;          // per client id, within one egress port
  logic [2:0]        client_last_port [32];
  logic [4:0]        client_last_slot [32];
  logic              seen;
  logic [2:0]        last_port;
  logic [4:0]        last_slot;
  logic              conflict;
  logic              swap_wait;
  logic              swap_count;

  // COMMAND DECODE
  assign word_op = word[31:30];
  assign word_ingress_port = word[26:24];
  assign word_ingress_slot = word[20:16];
  assign word_egress_port = word[10:8];
  assign word_egress_slot = word[4:0];
  assign word_connect = word_op == OP_CONNECT;
  assign word_disconnect = word_op == OP_DISCONNECT;

  // TABLE READ
  // Commands and the commit check share one read port of the owner table. A
  // commit reads it in check order, a command at its egress slot. The slot
  // index is a one-hot register, which runs as a ring during the check. The
  // slot is selected within every port, and the port one cycle later.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_ingress_hot[slot] <= word_ingress_slot == 5'(slot);
    end
    if (check_run) begin
      read_hot <= {read_hot[SLOTS-2:0], read_hot[SLOTS-1]};
    end else if (commit) begin
      read_hot <= SLOTS'(1);
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_hot[slot] <= word_egress_slot == 5'(slot);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      row_read_ingress_used[port] = 1'b0;
      row_read_valid[port] = 1'b0;
      row_read_port[port] = '0;
      row_read_slot[port] = '0;
      row_read_middle[port] = '0;
      row_read_client[port] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (word_ingress_hot[slot]) begin
          row_read_ingress_used[port] = row_read_ingress_used[port] | ingress_used[port][slot];
        end
        if (read_hot[slot]) begin
          row_read_valid[port] = row_read_valid[port] | owner_valid[port][slot];
          row_read_port[port] = row_read_port[port] | owner_port[port][slot];
          row_read_slot[port] = row_read_slot[port] | owner_slot[port][slot];
          row_read_middle[port] = row_read_middle[port] | owner_middle[port][slot];
          row_read_client[port] = row_read_client[port] | client_table[port][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_ingress_used <= row_read_ingress_used;
    row_owner_valid <= row_read_valid;
    row_owner_port <= row_read_port;
    row_owner_slot <= row_read_slot;
    row_owner_middle <= row_read_middle;
    row_client <= row_read_client;
  end

  always_comb begin
    lookup_free = '1;
    for (int port = 0; port < PORTS; port++) begin
      if (word_ingress_port == 3'(port)) begin
        lookup_free = lookup_free & ~ingress_busy[port];
      end
      if (word_egress_port == 3'(port)) begin
        lookup_free = lookup_free & ~egress_busy[port];
      end
    end
  end

  // STAGE 1: TABLE LOOKUP
  // A port or slot out of range reads an undefined row entry, which only a
  // command refused with the range code can do.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_decode <= 1'b0;
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage_decode <= start && !commit;
      stage0 <= stage_decode;
      stage1 <= stage0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0) begin
      connect1 <= word_connect && word_ingress_port < 3'(PORTS) && word_ingress_slot < 5'(SLOTS) && word_egress_port < 3'(PORTS) && word_egress_slot < 5'(SLOTS);
      disconnect1 <= word_disconnect && word_egress_port < 3'(PORTS) && word_egress_slot < 5'(SLOTS);
      ingress_port1 <= word_ingress_port;
      ingress_slot1 <= word_ingress_slot;
      egress_port1 <= word_egress_port;
      egress_slot1 <= word_egress_slot;
      ingress_used1 <= row_ingress_used[word_ingress_port];
      owner_valid1 <= row_owner_valid[word_egress_port];
      owner_port1 <= row_owner_port[word_egress_port];
      owner_slot1 <= row_owner_slot[word_egress_port];
      owner_middle1 <= row_owner_middle[word_egress_port];
      free1 <= lookup_free;
    end
  end

  // STAGE 2: DECISION AND LOWEST FREE MIDDLE SLOT
  always_comb begin
    lowest_free = '0;
    for (int middle = MIDDLE - 1; middle >= 0; middle--) begin
      if (free1[middle]) begin
        lowest_free = 6'(middle);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1) begin
      connect2 <= connect1;
      if (connect1) begin
        if (ingress_used1) begin
          code2 <= CODE_INGRESS_USED;
        end else if (owner_valid1) begin
          code2 <= CODE_EGRESS_USED;
        end else begin
          code2 <= CODE_ACCEPTED;
        end
      end else if (disconnect1) begin
        code2 <= owner_valid1 ? CODE_ACCEPTED : CODE_EGRESS_UNUSED;
      end else begin
        code2 <= CODE_RANGE;
      end
      egress_port2 <= egress_port1;
      egress_slot2 <= egress_slot1;
      ingress_port2 <= connect1 ? ingress_port1 : owner_port1;
      ingress_slot2 <= connect1 ? ingress_slot1 : owner_slot1;
      middle2 <= connect1 ? lowest_free : owner_middle1;
    end
  end

  always_comb begin
    if (middle2 >= 6'(2 * CYCLES)) begin
      plane2 = 2'd2;
      entry2 = 4'(middle2 - 6'(2 * CYCLES));
    end else if (middle2 >= 6'(CYCLES)) begin
      plane2 = 2'd1;
      entry2 = 4'(middle2 - 6'(CYCLES));
    end else begin
      plane2 = 2'd0;
      entry2 = 4'(middle2);
    end
  end

  // STAGE 3: WRITE DECODE, PLANE MAP AND INGRESS MAP WRITE
  // Table writes are decoded to one-hot port, slot and middle selects here and
  // applied at the next edge, so every table flop sees a two-input enable. The
  // selects stay zero for a refused command.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_ingress_port <= '0;
      set_egress_port <= '0;
      clear_ingress_port <= '0;
      clear_egress_port <= '0;
    end else begin
      set_ingress_port <= '0;
      set_egress_port <= '0;
      clear_ingress_port <= '0;
      clear_egress_port <= '0;
      if (stage2 && code2 == CODE_ACCEPTED && connect2) begin
        set_ingress_port[ingress_port2] <= 1'b1;
        set_egress_port[egress_port2] <= 1'b1;
      end
      if (stage2 && code2 == CODE_ACCEPTED && !connect2) begin
        clear_ingress_port[ingress_port2] <= 1'b1;
        clear_egress_port[egress_port2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2) begin
      update_middle <= '0;
      update_middle[middle2] <= 1'b1;
      update_ingress_slot <= '0;
      update_ingress_slot[ingress_slot2] <= 1'b1;
      update_egress_slot <= '0;
      update_egress_slot[egress_slot2] <= 1'b1;
      update_owner_port <= ingress_port2;
      update_owner_slot <= ingress_slot2;
      update_owner_middle <= middle2;
    end
  end

  // STAGE 4: TABLE UPDATE
  // The owner fields are written by a disconnect too, where they are don't-care.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int port = 0; port < PORTS; port++) begin
        ingress_busy[port] <= '0;
        egress_busy[port] <= '0;
        ingress_used[port] <= '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          owner_valid[port][slot] <= 1'b0;
        end
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        for (int middle = 0; middle < MIDDLE; middle++) begin
          if (update_middle[middle] && (set_ingress_port[port] || clear_ingress_port[port])) begin
            ingress_busy[port][middle] <= set_ingress_port[port];
          end
          if (update_middle[middle] && (set_egress_port[port] || clear_egress_port[port])) begin
            egress_busy[port][middle] <= set_egress_port[port];
          end
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (update_ingress_slot[slot] && (set_ingress_port[port] || clear_ingress_port[port])) begin
            ingress_used[port][slot] <= set_ingress_port[port];
          end
          if (update_egress_slot[slot] && (set_egress_port[port] || clear_egress_port[port])) begin
            owner_valid[port][slot] <= set_egress_port[port];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (update_egress_slot[slot] && (set_egress_port[port] || clear_egress_port[port])) begin
          owner_port[port][slot] <= update_owner_port;
          owner_slot[port][slot] <= update_owner_slot;
          owner_middle[port][slot] <= update_owner_middle;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_write <= '0;
      map_output <= '0;
      map_entry <= '0;
      map_value <= '0;
    end else begin
      map_write <= '0;
      if (stage2 && code2 == CODE_ACCEPTED) begin
        map_write[plane2] <= 1'b1;
        map_output <= egress_port2;
        map_entry <= entry2;
        map_value <= connect2 ? {1'b1, ingress_port2} : 4'd0;
      end
    end
  end

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_active <= 1'b0;
      accepted <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_port <= '0;
      cfg_offset <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= 1'b0;
      if (start && !commit) begin
        command_active <= 1'b1;
      end
      if (stage2) begin
        accepted <= code2 == CODE_ACCEPTED;
      end
      if (stage2 && code2 == CODE_ACCEPTED) begin
        cfg_valid <= 1'b1;
        cfg_port <= ingress_port2;
        cfg_offset <= INGRESS_MAP_SHADOW + 9'(middle2);
        cfg_data <= connect2 ? {23'd0, 1'b1, 3'd0, ingress_slot2} : '0;
      end
      if (command_active && count == 5'd8 && accepted) begin
        cfg_valid <= 1'b1;
        cfg_port <= egress_write_port;
        cfg_offset <= egress_write_offset;
        cfg_data <= egress_write_data;
      end
      if (command_active && count == 5'(COMMAND_CYCLES - 3)) begin
        command_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2) begin
      egress_write_port <= egress_port2;
      egress_write_offset <= EGRESS_MAP_SHADOW + 9'(egress_slot2);
      egress_write_data <= connect2 ? {23'd0, 1'b1, 2'd0, middle2} : '0;
    end
  end

  // CLIENT TABLE COPY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          client_table[port][slot] <= '0;
        end
      end
    end else if (client_write) begin
      client_table[client_port][client_slot] <= client_value;
    end
  end

  // COMMIT CHECK, READ STAGE
  // One egress calendar slot per cycle, port by port in ascending slot order.
  // The row read of each slot takes place at an edge with check_run high.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_run <= 1'b0;
      check_port <= '0;
      check_slot <= '0;
      check_valid0 <= 1'b0;
      check_last0 <= 1'b0;
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_valid0 <= check_run;
      check_last0 <= 1'b0;
      check_valid <= check_valid0;
      check_last <= check_last0;
      if (start && commit) begin
        check_run <= 1'b1;
      end
      if (check_run) begin
        if (check_slot == 5'(SLOTS - 1)) begin
          check_slot <= '0;
          check_port <= check_port + 3'd1;
        end else begin
          check_slot <= check_slot + 5'd1;
        end
        if (check_port == 3'(PORTS - 1) && check_slot == 5'(SLOTS - 1)) begin
          check_run <= 1'b0;
          check_last0 <= 1'b1;
          check_port <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    check_port0 <= check_port;
    check_position0 <= check_slot;
    check_position <= check_position0;
    check_connected <= row_owner_valid[check_port0];
    check_in_port <= row_owner_port[check_port0];
    check_in_slot <= row_owner_slot[check_port0];
    for (int client = 0; client < 32; client++) begin
      check_client_hot[client] <= row_client[check_port0] == {1'b1, 5'(client)};
    end
  end

  // COMMIT CHECK, COMPARE STAGE
  // Each client id keeps the ingress port and slot of its last connected slot
  // on the current egress port. A slot conflicts when its client was seen
  // before from another ingress port or from a later ingress slot.
  always_comb begin
    seen = 1'b0;
    last_port = '0;
    last_slot = '0;
    for (int client = 0; client < 32; client++) begin
      if (check_client_hot[client]) begin
        seen = seen | client_seen[client];
        last_port = last_port | client_last_port[client];
        last_slot = last_slot | client_last_slot[client];
      end
    end
  end

  assign conflict = check_connected && check_position != 5'd0 && seen && (last_port != check_in_port || last_slot >= check_in_slot);

  always_ff @(posedge clk) begin
    if (check_valid) begin
      if (check_position == 5'd0) begin
        client_seen <= '0;
      end
      for (int client = 0; client < 32; client++) begin
        if (check_connected && check_client_hot[client]) begin
          client_seen[client] <= 1'b1;
          client_last_port[client] <= check_in_port;
          client_last_slot[client] <= check_in_slot;
        end
      end
    end
  end

  // COMMIT CHECK, VERDICT STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_conflict <= 1'b0;
      check_end <= 1'b0;
      check_fail <= 1'b0;
    end else begin
      check_conflict <= check_valid && conflict;
      check_end <= check_last;
      if (start && commit) begin
        check_fail <= 1'b0;
      end else if (check_conflict) begin
        check_fail <= 1'b1;
      end
    end
  end

  assign check_refused = check_end && (check_fail || check_conflict);

  // COMMIT SEQUENCE
  // A commit that passes asks the round timer for a swap, waits for the swap
  // round to start and acknowledges COMMIT_TAIL cycles after E(Fs).
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_request <= 1'b0;
      swap_wait <= 1'b0;
      swap_count <= 1'b0;
    end else begin
      swap_request <= 1'b0;
      if (check_end && !check_refused) begin
        swap_request <= 1'b1;
        swap_wait <= 1'b1;
      end
      if (swap_wait && swap_taken) begin
        swap_wait <= 1'b0;
        swap_count <= 1'b1;
      end
      if (swap_count && count == 5'(COMMIT_TAIL - 2)) begin
        swap_count <= 1'b0;
      end
    end
  end

  // ACCESS COUNTER AND DONE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      count <= count + 5'd1;
      if ((start && !commit) || (swap_wait && swap_taken)) begin
        count <= 5'd1;
      end
      if (command_active && count == 5'(COMMAND_CYCLES - 3)) begin
        done <= 1'b1;
      end
      if (check_refused) begin
        done <= 1'b1;
      end
      if (swap_count && count == 5'(COMMIT_TAIL - 2)) begin
        done <= 1'b1;
      end
    end
  end

  // STATUS REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_code <= '0;
      status_middle <= '0;
      status_commits <= '0;
    end else begin
      if (stage2) begin
        status_code <= code2;
        if (connect2 && code2 == CODE_ACCEPTED) begin
          status_middle <= middle2;
        end
      end
      if (check_refused) begin
        status_code <= CODE_ORDER;
      end
      if (swap_count && count == 5'(COMMIT_TAIL - 2)) begin
        status_code <= CODE_ACCEPTED;
        status_commits <= status_commits + 16'd1;
      end
    end
  end

  assign status = {status_commits, 2'd0, status_middle, 4'd0, status_code};

endmodule
