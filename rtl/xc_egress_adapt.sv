// Egress adaptation: per-client lag, insert, delete and drop decisions, and the outbound link.
module xc_egress_adapt
  import xc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,              // registered partition reset
  input  logic [3:0]                        fabric_cycle,
  input  logic [1:0]                        fabric_ring,
  input  logic [SLOTS-1:0]                  client_valid,       // active client table
  input  logic [SLOTS-1:0][4:0]             client_id,
  input  logic [SLOTS-1:0]                  egress_valid,       // active egress map
  input  logic [SLOTS-1:0][5:0]             egress_middle,
  input  logic [CLIENTS-1:0]                restart,
  input  logic [CLIENTS-1:0]                clear_adapt,
  input  logic [CLIENTS-1:0]                clear_fault,
  output logic [CLIENTS-1:0][15:0]          count_insert,
  output logic [CLIENTS-1:0][15:0]          count_delete,
  output logic [CLIENTS-1:0][7:0]           count_underflow,
  output logic [CLIENTS-1:0][7:0]           count_overflow,
  input  logic [ROUNDS-1:0][SLOTS-1:0]      slot_deletable,
  input  logic [ROUNDS-1:0][SLOTS-1:0]      slot_gap,
  input  logic                              class_write,        // class flops written at this edge
  input  logic [3:0]                        class_cycle,
  input  logic [1:0]                        class_ring,
  input  logic [PLANES-1:0]                 class_deletable,
  input  logic [PLANES-1:0]                 class_gap,
  output logic [1:0][PLANES-1:0]            read_enable,
  output logic [1:0][5:0]                   read_address,
  input  logic [PLANES-1:0][1:0][63:0]      read_data,
  input  logic [1:0][1:0]                   read_header,
  output logic [131:0]                      tx_data,
  output logic                              tx_valid,
  output logic                              tx_round,
  input  logic                              tx_ready
);

  typedef logic signed [7:0] lag_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [2:0] offset;                 // rounds after the head round
    logic [3:0] cycle;
    logic [1:0] plane;
    logic [5:0] word;
    logic       avail;
    logic       deletable;
    logic       gap;
  } position_t;

  typedef struct packed {
    logic       limit;
    logic       drop;
    logic       high0;                  // lag above HIGH
    logic       low0;                   // lag below LOW
    logic       high1;                  // the same one round later
    logic       low1;
    logic       high2;                  // and two rounds later
    logic       low2;
  } band_t;

  typedef struct packed {
    logic            enable;            // slot of a client stream
    logic [4:0]      client;
    logic            stale;             // slot changed at the last swap edge
    logic            reload;
    band_t           band;
    logic            in_gap;
    logic [1:0]      ring;              // ring round of the head
    lag_t            lag;
    position_t [3:0] window;            // head and the blocks after it
    position_t [1:0] fresh;             // first blocks of the round after the next
  } operand_t;

  localparam int KIND_ERROR = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BLOCK = 2;

  // RING AND BAND HELPERS
  function automatic logic [1:0] ring_add(input logic [1:0] ring, input logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(ring) + 4'(offset);
    for (int k = 0; k < 3; k++) begin
      if (sum >= 4'(ROUNDS)) begin
        sum = sum - 4'(ROUNDS);
      end
    end
    return sum[1:0];
  endfunction

  function automatic band_t band_of(input lag_t lag);
    band_t band;
    band.limit = lag >= lag_t'(LAG_LIMIT);
    band.drop = lag >= lag_t'(LAG_DROP);
    band.high0 = lag > lag_t'(LAG_HIGH);
    band.low0 = lag < lag_t'(LAG_LOW);
    band.high1 = lag > lag_t'(LAG_HIGH + CYCLES);
    band.low1 = lag < lag_t'(LAG_LOW + CYCLES);
    band.high2 = lag > lag_t'(LAG_HIGH + 2 * CYCLES);
    band.low2 = lag < lag_t'(LAG_LOW + 2 * CYCLES);
    return band;
  endfunction

  // SLOT TABLES
  // Derived from the active tables a few cycles late. Only clients that restart at a
  // swap see a changed entry, and they take no block for nine cycles.
  logic [SLOTS-1:0]           table_used;
  logic [SLOTS-1:0][4:0]      table_client;
  logic [SLOTS-1:0][1:0]      table_plane;
  logic [SLOTS-1:0][3:0]      table_cycle;
  logic [SLOTS-1:0][SLOTS-1:0] same_client;
  logic [SLOTS-1:0][4:0]      next1_slot;
  logic [SLOTS-1:0]           next1_wrap;
  logic [SLOTS-1:0][4:0]      next2_slot;
  logic [SLOTS-1:0][1:0]      next2_wrap;
  logic [SLOTS-1:0][4:0]      next3_slot;
  logic [SLOTS-1:0][1:0]      next3_wrap;
  logic [SLOTS-1:0][4:0]      next4_slot;
  logic [SLOTS-1:0][2:0]      next4_wrap;
  logic [CLIENTS-1:0][4:0]    first_slot;
  logic [CLIENTS-1:0]         client_used;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      table_used[s] <= client_valid[s] & egress_valid[s] & (client_id[s] < 5'(CLIENTS));
      table_client[s] <= client_id[s];
      if (egress_middle[s] >= 6'(2 * CYCLES)) begin
        table_plane[s] <= 2'd2;
        table_cycle[s] <= 4'(egress_middle[s] - 6'(2 * CYCLES));
      end else if (egress_middle[s] >= 6'(CYCLES)) begin
        table_plane[s] <= 2'd1;
        table_cycle[s] <= 4'(egress_middle[s] - 6'(CYCLES));
      end else begin
        table_plane[s] <= 2'd0;
        table_cycle[s] <= 4'(egress_middle[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int n = 0; n < SLOTS; n++) begin
        same_client[s][n] = table_used[s] & table_used[n] & (table_client[s] == table_client[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic found;
      found = 1'b0;
      next1_slot[s] <= 5'(s);
      next1_wrap[s] <= 1'b1;
      for (int n = SLOTS - 1; n >= 0; n--) begin
        if (n <= s && same_client[s][n]) begin
          next1_slot[s] <= 5'(n);
        end
      end
      for (int n = SLOTS - 1; n >= 0; n--) begin
        if (n > s && same_client[s][n]) begin
          next1_slot[s] <= 5'(n);
          found = 1'b1;
        end
      end
      next1_wrap[s] <= ~found;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      next2_slot[s] <= next1_slot[next1_slot[s]];
      next2_wrap[s] <= 2'(next1_wrap[s]) + 2'(next1_wrap[next1_slot[s]]);
      next3_slot[s] <= next1_slot[next2_slot[s]];
      next3_wrap[s] <= next2_wrap[s] + 2'(next1_wrap[next2_slot[s]]);
      next4_slot[s] <= next1_slot[next3_slot[s]];
      next4_wrap[s] <= 3'(next3_wrap[s]) + 3'(next1_wrap[next3_slot[s]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic used;
      used = 1'b0;
      first_slot[c] <= '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (table_used[s] && table_client[s] == 5'(c)) begin
          first_slot[c] <= 5'(s);
          used = 1'b1;
        end
      end
      client_used[c] <= used;
    end
  end

  // POSITION LOOKUP
  // The block of a slot in the round offset rounds after the head, with its read word,
  // class bits and whether a decision at the edge of the given lag may take it. Class
  // bits written at this edge are taken from the classifiers, so a position carried
  // from one operand to the next keeps correct class bits without a new lookup.
  function automatic position_t position_update(input position_t position, input logic [1:0] head_ring,
                                                input lag_t lag);
    position_t updated;
    logic [1:0] ring;
    logic signed [8:0] age;
    logic signed [8:0] need;
    updated = position;
    ring = ring_add(head_ring, position.offset);
    age = 9'(lag) - 9'(14 * position.offset);
    need = 9'(position.cycle) + 9'd9;
    updated.word = 6'(ring * CYCLES) + 6'(position.cycle);
    updated.avail = age >= need;
    if (class_write && class_cycle == position.cycle && class_ring == ring) begin
      updated.deletable = class_deletable[position.plane];
      updated.gap = class_gap[position.plane];
    end
    return updated;
  endfunction

  function automatic position_t position_of(input logic [4:0] slot, input logic [2:0] offset,
                                            input logic [1:0] head_ring, input lag_t lag);
    position_t position;
    logic [1:0] ring;
    ring = ring_add(head_ring, offset);
    position.slot = slot;
    position.offset = offset;
    position.cycle = table_cycle[slot];
    position.plane = table_plane[slot];
    position.word = '0;
    position.avail = 1'b0;
    position.deletable = slot_deletable[ring][slot];
    position.gap = slot_gap[ring][slot];
    return position_update(position, head_ring, lag);
  endfunction

  // TRANSFER SEQUENCE
  logic        credit;
  logic        issue;
  logic [3:0]  transfer;
  logic [3:0]  transfer_next;
  logic [1:0][4:0] lane_slot;
  logic [1:0][4:0] next_slot;

  assign issue = credit & rst_n;

  always_comb begin
    transfer_next = transfer;
    if (issue) begin
      transfer_next = (transfer == 4'd9) ? 4'd0 : transfer + 4'd1;
    end
    for (int l = 0; l < 2; l++) begin
      lane_slot[l] = 5'(2 * transfer + l);
      next_slot[l] = 5'(2 * transfer_next + l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= transfer_next;
    end
  end

  // CLIENT STATE
  logic [CLIENTS-1:0][4:0] head;
  logic [CLIENTS-1:0][1:0] head_ring;
  lag_t [CLIENTS-1:0]      lag;
  logic [CLIENTS-1:0]      in_gap;
  logic [CLIENTS-1:0]      reload;
  logic [CLIENTS-1:0]      limit;
  logic [CLIENTS-1:0]      restart_any;
  logic [CLIENTS-1:0][4:0] base_head;
  logic [CLIENTS-1:0][1:0] base_ring;
  lag_t [CLIENTS-1:0]      base_lag;
  logic [CLIENTS-1:0]      base_gap;
  logic [CLIENTS-1:0]      base_reload;

  // Restart at a swap (F1 = Fs) or by LIMIT (F1 = the next round). Either one reloads the
  // head from the first slot for a few cycles, long enough for the slot tables to settle.
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      limit[c] = client_used[c] & (lag[c] >= lag_t'(LAG_LIMIT));
      restart_any[c] = restart[c] | limit[c];
      if (restart_any[c]) begin
        base_head[c] = first_slot[c];
        base_ring[c] = restart[c] ? fabric_ring : ring_add(fabric_ring, 3'd1);
        base_lag[c] = restart[c] ? lag_t'(1) : lag_t'(fabric_cycle) - lag_t'(CYCLES - 1);
        base_gap[c] = 1'b1;
        base_reload[c] = 1'b1;
      end else begin
        base_head[c] = reload[c] ? first_slot[c] : head[c];
        base_ring[c] = head_ring[c];
        base_lag[c] = (lag[c] < lag_t'(LAG_LIMIT)) ? lag[c] + lag_t'(1) : lag[c];
        base_gap[c] = in_gap[c];
        base_reload[c] = reload[c] & (lag[c] < lag_t'(6));
      end
    end
  end

  // PREFETCH
  // Operands of the next transfer from the client state as it stands after this edge,
  // for clients that this edge does not decide.
  operand_t [1:0] prefetch;
  logic            changed_any;

  assign changed_any = |restart;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [4:0] slot;
      logic [4:0] client;
      logic [4:0] fresh_slot;
      slot = next_slot[l];
      client = client_id[slot];
      prefetch[l].enable = client_valid[slot] & egress_valid[slot] & (client < 5'(CLIENTS));
      prefetch[l].client = client;
      prefetch[l].stale = changed_any & (~prefetch[l].enable | restart[client]);
      prefetch[l].reload = base_reload[client];
      prefetch[l].in_gap = base_gap[client];
      prefetch[l].ring = base_ring[client];
      prefetch[l].lag = base_lag[client];
      prefetch[l].band = band_of(base_lag[client]);
      prefetch[l].window[0] = position_of(base_head[client], 3'd0, base_ring[client], base_lag[client]);
      prefetch[l].window[1] = position_of(next1_slot[base_head[client]], 3'(next1_wrap[base_head[client]]),
                                          base_ring[client], base_lag[client]);
      prefetch[l].window[2] = position_of(next2_slot[base_head[client]], 3'(next2_wrap[base_head[client]]),
                                          base_ring[client], base_lag[client]);
      prefetch[l].window[3] = position_of(next3_slot[base_head[client]], 3'(next3_wrap[base_head[client]]),
                                          base_ring[client], base_lag[client]);
      fresh_slot = first_slot[client];
      prefetch[l].fresh[0] = position_of(fresh_slot, 3'd2, base_ring[client], base_lag[client]);
      prefetch[l].fresh[1] = position_of(next1_slot[fresh_slot], 3'd2 + 3'(next1_wrap[fresh_slot]),
                                         base_ring[client], base_lag[client]);
    end
  end

  // DECISION
  operand_t [1:0] operand;
  logic            same;                // both lanes belong to one client
  logic [1:0]      lane_enable;
  logic [1:0][4:0] lane_client;
  logic [1:0][1:0] lane_kind;
  logic [1:0][2:0] lane_plane;
  logic [1:0][5:0] lane_word;
  logic [1:0]      lane_insert;
  logic [1:0]      lane_delete;
  logic [1:0]      lane_underflow;
  logic [1:0]      lane_overflow;
  logic [1:0]      lane_normal;         // the lane's client takes a new state from this decision
  logic [1:0]      result_dropped;
  logic [1:0][2:0] result_advance;
  logic [1:0]      result_gap;

  always_comb begin
    logic dropped;
    logic [2:0] taken;
    logic gap_now;
    /* verilator lint_off UNUSEDSIGNAL */
    position_t head_position;
    position_t next_position;
    /* verilator lint_on UNUSEDSIGNAL */
    logic high;
    logic low;

    lane_kind = '0;
    lane_plane = '0;
    lane_word = '0;
    lane_insert = '0;
    lane_delete = '0;
    lane_underflow = '0;
    lane_overflow = '0;
    result_dropped = '0;
    result_advance = '0;
    result_gap = '0;

    for (int l = 0; l < 2; l++) begin
      if (operand[l].stale) begin
        lane_enable[l] = client_valid[lane_slot[l]] & egress_valid[lane_slot[l]]
                        & (client_id[lane_slot[l]] < 5'(CLIENTS));
        lane_client[l] = client_id[lane_slot[l]];
      end else begin
        lane_enable[l] = operand[l].enable;
        lane_client[l] = operand[l].client;
      end
    end
    same = lane_enable[0] & lane_enable[1] & ~operand[0].stale & ~operand[1].stale
           & (operand[0].client == operand[1].client);

    for (int l = 0; l < 2; l++) begin
      lane_normal[l] = lane_enable[l] & ~operand[l].stale & ~operand[l].reload & ~operand[l].band.limit
                       & ~restart[operand[l].client];
    end
    lane_normal[1] = lane_normal[1] & ~same;

    // Lane 0, then lane 1 on the state that lane 0 left when both lanes share a client.
    dropped = 1'b0;
    taken = '0;
    gap_now = operand[0].in_gap;
    for (int l = 0; l < 2; l++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      operand_t op;
      /* verilator lint_on UNUSEDSIGNAL */
      logic first_lane;
      first_lane = (l == 0) | ~same;
      op = (l == 1 && same) ? operand[0] : operand[l];
      if (first_lane) begin
        dropped = 1'b0;
        taken = '0;
        gap_now = op.in_gap;
      end
      if (dropped) begin
        head_position = op.fresh[0];
        next_position = op.fresh[1];
      end else begin
        head_position = op.window[taken];
        next_position = op.window[taken + 3'd1];
      end
      case (head_position.offset)
        3'd0: begin
          high = op.band.high0;
          low = op.band.low0;
        end
        3'd1: begin
          high = op.band.high1;
          low = op.band.low1;
        end
        default: begin
          high = op.band.high2;
          low = op.band.low2;
        end
      endcase

      if (!lane_enable[l]) begin
        lane_kind[l] = 2'(KIND_ERROR);
      end else if (op.stale) begin
        lane_kind[l] = 2'(KIND_IDLE);
        lane_insert[l] = 1'b1;
      end else if (op.band.limit) begin
        lane_kind[l] = 2'(KIND_ERROR);
      end else if (first_lane && op.band.drop) begin
        lane_kind[l] = 2'(KIND_ERROR);
        lane_overflow[l] = 1'b1;
        dropped = 1'b1;
      end else if (!head_position.avail) begin
        if (gap_now) begin
          lane_kind[l] = 2'(KIND_IDLE);
          lane_insert[l] = 1'b1;
        end else begin
          lane_kind[l] = 2'(KIND_ERROR);
          lane_underflow[l] = 1'b1;
        end
      end else if (high && head_position.deletable && next_position.avail) begin
        lane_kind[l] = 2'(KIND_BLOCK);
        lane_plane[l][next_position.plane] = 1'b1;
        lane_word[l] = next_position.word;
        lane_delete[l] = 1'b1;
        gap_now = next_position.gap;
        taken = taken + 3'd2;
      end else if (low && gap_now) begin
        lane_kind[l] = 2'(KIND_IDLE);
        lane_insert[l] = 1'b1;
      end else begin
        lane_kind[l] = 2'(KIND_BLOCK);
        lane_plane[l][head_position.plane] = 1'b1;
        lane_word[l] = head_position.word;
        gap_now = head_position.gap;
        taken = taken + 3'd1;
      end

      if (l == 0 || !same) begin
        result_dropped[l] = dropped;
        result_advance[l] = taken;
        result_gap[l] = gap_now;
      end else begin
        result_dropped[0] = dropped;
        result_advance[0] = taken;
        result_gap[0] = gap_now;
      end
    end

    if (!issue) begin
      lane_kind = '0;
      lane_plane = '0;
      lane_insert = '0;
      lane_delete = '0;
      lane_underflow = '0;
      lane_overflow = '0;
      lane_normal = '0;
    end
  end

  assign read_enable = lane_plane;
  assign read_address = lane_word;

  // FORWARDING
  // The next operands of a client decided at this edge, for every place its head can
  // move to, built from the current operand and the slot tables. The decision picks one.
  operand_t [1:0] forward;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      operand_t op;
      lag_t lag_next;
      position_t [7:0] ahead;
      position_t [5:0] ahead_fresh;
      logic [4:0] slot_q3;
      logic [2:0] offset_q3;
      logic [4:0] slot_f1;
      logic [2:0] offset_f1;
      logic [2:0] base_offset;
      logic [2:0] pick;

      op = operand[l];
      lag_next = op.lag + lag_t'(1);

      for (int k = 0; k < 4; k++) begin
        ahead[k] = position_update(op.window[k], op.ring, lag_next);
      end
      slot_q3 = op.window[3].slot;
      offset_q3 = op.window[3].offset;
      ahead[4] = position_of(next1_slot[slot_q3], offset_q3 + 3'(next1_wrap[slot_q3]), op.ring, lag_next);
      ahead[5] = position_of(next2_slot[slot_q3], offset_q3 + 3'(next2_wrap[slot_q3]), op.ring, lag_next);
      ahead[6] = position_of(next3_slot[slot_q3], offset_q3 + 3'(next3_wrap[slot_q3]), op.ring, lag_next);
      ahead[7] = position_of(next4_slot[slot_q3], offset_q3 + next4_wrap[slot_q3], op.ring, lag_next);

      // Only lane 0 can carry two lanes of one client, so lane 1 never looks past four blocks ahead.
      if (l == 1) begin
        ahead[6] = ahead[5];
        ahead[7] = ahead[5];
      end

      for (int k = 0; k < 2; k++) begin
        ahead_fresh[k] = position_update(op.fresh[k], op.ring, lag_next);
      end
      slot_f1 = op.fresh[1].slot;
      offset_f1 = op.fresh[1].offset;
      ahead_fresh[2] = position_of(next1_slot[slot_f1], offset_f1 + 3'(next1_wrap[slot_f1]), op.ring, lag_next);
      ahead_fresh[3] = position_of(next2_slot[slot_f1], offset_f1 + 3'(next2_wrap[slot_f1]), op.ring, lag_next);
      ahead_fresh[4] = position_of(next3_slot[slot_f1], offset_f1 + 3'(next3_wrap[slot_f1]), op.ring, lag_next);
      ahead_fresh[5] = position_of(next4_slot[slot_f1], offset_f1 + next4_wrap[slot_f1], op.ring, lag_next);
      if (l == 1) begin
        ahead_fresh[4] = ahead_fresh[3];
        ahead_fresh[5] = ahead_fresh[3];
      end

      pick = result_advance[l];
      forward[l] = op;
      forward[l].in_gap = result_gap[l];
      forward[l].reload = 1'b0;
      if (result_dropped[l]) begin
        base_offset = ahead_fresh[pick].offset;
        for (int k = 0; k < 4; k++) begin
          forward[l].window[k] = ahead_fresh[pick + 3'(k)];
        end
      end else begin
        base_offset = ahead[pick].offset;
        for (int k = 0; k < 4; k++) begin
          forward[l].window[k] = ahead[pick + 3'(k)];
        end
      end
      for (int k = 0; k < 4; k++) begin
        forward[l].window[k].offset = forward[l].window[k].offset - base_offset;
      end
      if (base_offset == 3'd0) begin
        forward[l].fresh[0] = ahead_fresh[0];
        forward[l].fresh[1] = ahead_fresh[1];
      end else begin
        forward[l].fresh[0] = position_of(op.fresh[0].slot, base_offset + 3'd2, op.ring, lag_next);
        forward[l].fresh[1] = position_of(op.fresh[1].slot, base_offset + op.fresh[1].offset, op.ring, lag_next);
      end
      forward[l].fresh[0].offset = 3'd2;
      forward[l].fresh[1].offset = op.fresh[1].offset;
      forward[l].ring = ring_add(op.ring, base_offset);
      forward[l].lag = lag_next - lag_t'(14 * base_offset);
      forward[l].band = band_of(forward[l].lag);
    end
  end

  // NEXT OPERANDS
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      operand[l] <= prefetch[l];
      for (int s = 0; s < 2; s++) begin
        if (lane_normal[s] && prefetch[l].enable && prefetch[l].client == operand[s].client) begin
          operand[l] <= forward[s];
          operand[l].enable <= prefetch[l].enable;
          operand[l].client <= prefetch[l].client;
          operand[l].stale <= prefetch[l].stale;
        end
      end
    end
  end

  // CLIENT STATE UPDATE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n) begin
        head[c] <= '0;
        head_ring[c] <= '0;
        lag[c] <= '0;
        in_gap[c] <= 1'b0;
        reload[c] <= 1'b0;
      end else begin
        head[c] <= base_head[c];
        head_ring[c] <= base_ring[c];
        lag[c] <= base_lag[c];
        in_gap[c] <= base_gap[c];
        reload[c] <= base_reload[c];
        for (int s = 0; s < 2; s++) begin
          if (lane_normal[s] && operand[s].client == 5'(c)) begin
            head[c] <= forward[s].window[0].slot;
            head_ring[c] <= forward[s].ring;
            lag[c] <= forward[s].lag;
            in_gap[c] <= forward[s].in_gap;
            reload[c] <= 1'b0;
          end
        end
      end
    end
  end

  // COUNTERS
  // A register write clears a count in the cycle that it takes effect, and the clear wins.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [1:0] inserts;
      logic [1:0] deletes;
      logic [1:0] underflows;
      logic [1:0] overflows;
      inserts = '0;
      deletes = '0;
      underflows = '0;
      overflows = 2'(limit[c]);
      for (int l = 0; l < 2; l++) begin
        if (lane_client[l] == 5'(c)) begin
          inserts = inserts + 2'(lane_insert[l]);
          deletes = deletes + 2'(lane_delete[l]);
          underflows = underflows + 2'(lane_underflow[l]);
          overflows = overflows + 2'(lane_overflow[l]);
        end
      end
      if (!rst_n || clear_adapt[c]) begin
        count_insert[c] <= '0;
        count_delete[c] <= '0;
      end else begin
        count_insert[c] <= (count_insert[c] > 16'hFFFF - 16'(inserts)) ? 16'hFFFF : count_insert[c] + 16'(inserts);
        count_delete[c] <= (count_delete[c] > 16'hFFFF - 16'(deletes)) ? 16'hFFFF : count_delete[c] + 16'(deletes);
      end
      if (!rst_n || clear_fault[c]) begin
        count_underflow[c] <= '0;
        count_overflow[c] <= '0;
      end else begin
        count_underflow[c] <= (count_underflow[c] > 8'hFF - 8'(underflows)) ? 8'hFF : count_underflow[c] + 8'(underflows);
        count_overflow[c] <= (count_overflow[c] > 8'hFF - 8'(overflows)) ? 8'hFF : count_overflow[c] + 8'(overflows);
      end
    end
  end

  // PAYLOAD
  // The macros hold the words addressed at the decision edge, so the transfer enters
  // the FIFO one edge later.
  logic            issued;
  logic            issued_round;
  logic [1:0][1:0] issued_kind;
  logic [1:0][1:0] issued_plane;
  logic [131:0]    payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_round <= transfer == 4'd0;
    for (int l = 0; l < 2; l++) begin
      issued_kind[l] <= lane_kind[l];
      issued_plane[l] <= lane_plane[l][2] ? 2'd2 : (lane_plane[l][1] ? 2'd1 : 2'd0);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      case (issued_kind[l])
        2'(KIND_BLOCK): payload[66*l +: 66] = {read_data[issued_plane[l]][l], read_header[l]};
        2'(KIND_IDLE): payload[66*l +: 66] = BLOCK_IDLE;
        default: payload[66*l +: 66] = BLOCK_ERROR;
      endcase
    end
  end

  // OUTPUT FIFO
  xc_output_fifo u_output_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issued),
    .push_round(issued_round),
    .push_data (payload),
    .credit    (credit),
    .issue     (issue),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_round  (tx_round),
    .tx_ready  (tx_ready)
  );

endmodule
