// Egress adaptation: per-client insert, delete and drop decisions, and the outbound link.
module xc_egress_adapt
  import xc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,              // registered partition reset
  input  logic                              rst_pin_n,          // partition reset ahead of its register
  input  logic [3:0]                        fabric_cycle,
  input  logic [3:0]                        fabric_cycle_next,  // fabric_cycle after the next edge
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

  // A client's head is kept as its slot and its age, the number of fabric rounds
  // between the head round and the current one, so lag = 14 x age + fabric cycle.
  typedef logic signed [3:0] age_t;
  typedef logic signed [5:0] span_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [3:0] offset;                 // rounds after the head round
  } place_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [3:0] offset;
    logic [3:0] cycle;
    logic [1:0] plane;
    logic [5:0] word;
    logic       avail;
    logic       deletable;
    logic       gap;
  } block_t;

  typedef struct packed {
    logic       limit;
    logic       drop;
    logic [2:0] high;                   // lag above HIGH, by head offset
    logic [2:0] low;                    // lag below LOW, by head offset
  } band_t;

  // Pending adjustment of a client, carried from a lag out of band to its next
  // deletable block or gap. At most one of the two is set.
  typedef struct packed {
    logic deletion;
    logic insertion;
  } adjust_t;

  localparam adjust_t ADJUST_NONE = '{deletion: 1'b0, insertion: 1'b0};
  localparam adjust_t ADJUST_DELETE = '{deletion: 1'b1, insertion: 1'b0};
  localparam adjust_t ADJUST_INSERT = '{deletion: 1'b0, insertion: 1'b1};

  typedef struct packed {
    logic         enable;
    logic         stale;                // client identity read before a swap
    logic [4:0]   client;
    logic         reload;               // window rebuilt from the first slot
    age_t         age;
    age_t         age_next;             // age at the edge after the decision
    logic         in_gap;
    adjust_t      adjust;
    band_t        band;
    block_t [3:0] window;               // head and the next three blocks
    place_t [3:0] tail;                 // blocks 4 to 7
    block_t       first;                // first block of the round two rounds on
    place_t [3:0] start;                // blocks 1 to 4 of a round, offset = wrap
  } operand_t;

  typedef struct packed {
    logic         enable;
    logic         stale;
    logic [4:0]   client;
    logic         reload;
    age_t         age;
    logic         in_gap;
    adjust_t      adjust;
    place_t [3:0] window;
    logic [3:0][SLOTS-1:0] window_hot;  // one-hot copies of the window slots
    logic [4:0]   first;
    logic [SLOTS-1:0] first_hot;
    place_t [3:0] start;
  } pending_t;

  typedef struct packed {
    logic       enable;
    logic       stale;
    logic [4:0] client;
    logic [4:0] first;
  } slot_info_t;

  localparam int KIND_ERROR = 0;
  localparam int KIND_IDLE = 1;
  localparam int KIND_BLOCK = 2;

  // FABRIC TIME
  logic [3:0] cycle_next;               // fabric cycle at the next edge
  logic [3:0] cycle_after;              // and at the edge after it
  logic [1:0] ring_next;
  logic       round_next;               // the next edge starts a fabric round
  logic       round_after;
  logic [5:0] class_word;

  function automatic logic [3:0] cycle_step(input logic [3:0] cycle);
    return (cycle == 4'(CYCLES - 1)) ? 4'd0 : cycle + 4'd1;
  endfunction

  assign cycle_next = cycle_step(fabric_cycle);
  assign cycle_after = cycle_step(cycle_next);
  assign round_next = cycle_next == 4'd0;
  assign round_after = cycle_after == 4'd0;
  assign ring_next = !round_next ? fabric_ring : (fabric_ring == 2'(ROUNDS - 1)) ? 2'd0 : fabric_ring + 2'd1;
  assign class_word = 6'(class_ring * CYCLES) + 6'(class_cycle);

  // BAND THRESHOLDS
  // Each band bound on the lag 14 x age + cycle becomes a least age for the cycle, so
  // the loop compares ages only. The thresholds of the present, next and following
  // cycles are registered from the timer's next cycle.
  typedef struct packed {
    age_t       limit;
    age_t       drop;
    age_t [2:0] high;
    age_t [2:0] low;
  } threshold_t;

  function automatic age_t least_age(input int bound, input logic [3:0] cycle);
    age_t result;
    result = 4'sd7;
    for (int a = 7; a >= -8; a--) begin
      if (14 * a + int'(cycle) >= bound) begin
        result = 4'(a);
      end
    end
    return result;
  endfunction

  function automatic threshold_t thresholds_of(input logic [3:0] cycle);
    threshold_t result;
    result.limit = least_age(LAG_LIMIT, cycle);
    result.drop = least_age(LAG_DROP, cycle);
    for (int m = 0; m < 3; m++) begin
      result.high[m] = least_age(LAG_HIGH + 14 * m + 1, cycle);
      result.low[m] = least_age(LAG_LOW + 14 * m, cycle);
    end
    return result;
  endfunction

  threshold_t threshold_now;            // for fabric_cycle
  threshold_t threshold_next;           // for cycle_next
  age_t       threshold_after_low;      // LOW alone for cycle_after
  logic       avail_late_all;           // every t of the round before is available
  logic [3:0] avail_late;               // latest t available one round back
  logic [3:0] avail_early;              // latest t available in the present round
  logic       avail_none;               // no t is available in the present round

  always_ff @(posedge clk) begin
    threshold_now <= thresholds_of(fabric_cycle_next);
    threshold_next <= thresholds_of(cycle_step(fabric_cycle_next));
    threshold_after_low <= least_age(LAG_LOW, cycle_step(cycle_step(fabric_cycle_next)));
    avail_late_all <= cycle_step(fabric_cycle_next) >= 4'(CYCLES - 1 - 5);
    avail_late <= cycle_step(fabric_cycle_next) + 4'd5;
    avail_early <= 4'(cycle_step(fabric_cycle_next) - 4'd9);
    avail_none <= cycle_step(fabric_cycle_next) < 4'd9;
  end

  // LOOKUP FUNCTIONS
  function automatic age_t age_step(input age_t age, input logic step);
    return (step && age != 4'sd7) ? age + 4'sd1 : age;
  endfunction

  function automatic band_t band_of(input age_t age, input threshold_t threshold);
    band_t band;
    band.limit = age >= threshold.limit;
    band.drop = age >= threshold.drop;
    for (int m = 0; m < 3; m++) begin
      band.high[m] = age >= threshold.high[m];
      band.low[m] = age < threshold.low[m];
    end
    return band;
  endfunction

  // A block of a round dp rounds before the current one is written at cycle t + 6
  // and read from t + 9 on.
  function automatic logic avail_of(input span_t dp, input logic [3:0] block_cycle);
    if (dp >= 6'sd2) return 1'b1;
    if (dp == 6'sd1) return avail_late_all || (block_cycle <= avail_late);
    if (dp == 6'sd0) return !avail_none && (block_cycle <= avail_early);
    return 1'b0;
  endfunction

  // Ring of the round dp rounds before the current one, whose ring is given. A round
  // after the current one (dp < 0) is written at its own ring, ring + |dp| mod ROUNDS,
  // so a block looked up before its round is written already has its word; its class
  // bits follow at the write. A round more than ROUNDS back has been written again,
  // its lag is beyond DROP, and it keeps the ring of ROUNDS back.
  function automatic logic [1:0] rounds_ahead(input span_t dp);
    logic [5:0] ahead;
    logic [1:0] result;
    ahead = 6'(-dp);
    result = '0;
    if (ROUNDS == 4) begin
      result = ahead[1:0];
    end else begin
      for (int v = 0; v < 64; v++) begin
        if (ahead == 6'(v)) begin
          result = 2'(v % ROUNDS);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] ring_back(input logic [1:0] ring, input span_t dp);
    logic [3:0] back;
    logic [3:0] sum;
    if (dp < 6'sd0) begin
      sum = 4'(ring) + 4'(rounds_ahead(dp));
    end else begin
      back = (dp > 6'(ROUNDS)) ? 4'(ROUNDS) : 4'(dp);
      sum = 4'(ring) + 4'(ROUNDS) - back;
    end
    if (sum >= 4'(ROUNDS)) begin
      sum = sum - 4'(ROUNDS);
    end
    return sum[1:0];
  endfunction

  // SLOT TABLES
  // Derived from the active tables a few cycles late. Only clients that restart at a
  // swap see a changed entry, and they insert idles while their windows refill.
  logic [SLOTS-1:0]            table_used;
  logic [SLOTS-1:0][4:0]       table_client;
  logic [SLOTS-1:0][1:0]       slot_plane;
  logic [SLOTS-1:0][3:0]       slot_cycle;
  logic [SLOTS-1:0][SLOTS-1:0] same_client;
  place_t [3:0][SLOTS-1:0]     next_place;       // k + 1 blocks on, offset = rounds wrapped
  place_t [SLOTS-1:0]          next_one;
  place_t [2:0][SLOTS-1:0]     next_more;
  logic [CLIENTS-1:0][4:0]     first_slot;
  logic [CLIENTS-1:0]          client_used;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      table_used[s] <= client_valid[s] & egress_valid[s] & (client_id[s] < 5'(CLIENTS));
      table_client[s] <= client_id[s];
      if (egress_middle[s] >= 6'(2 * CYCLES)) begin
        slot_plane[s] <= 2'd2;
        slot_cycle[s] <= 4'(egress_middle[s] - 6'(2 * CYCLES));
      end else if (egress_middle[s] >= 6'(CYCLES)) begin
        slot_plane[s] <= 2'd1;
        slot_cycle[s] <= 4'(egress_middle[s] - 6'(CYCLES));
      end else begin
        slot_plane[s] <= 2'd0;
        slot_cycle[s] <= 4'(egress_middle[s]);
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
      next_one[s].slot <= 5'(s);
      for (int n = SLOTS - 1; n >= 0; n--) begin
        if (n <= s && same_client[s][n]) begin
          next_one[s].slot <= 5'(n);
        end
      end
      for (int n = SLOTS - 1; n >= 0; n--) begin
        if (n > s && same_client[s][n]) begin
          next_one[s].slot <= 5'(n);
          found = 1'b1;
        end
      end
      next_one[s].offset <= found ? 4'd0 : 4'd1;
    end
  end

  assign next_place = {next_more, next_one};

  function automatic place_t chain(input place_t first_step, input place_t [SLOTS-1:0] table_step);
    place_t place;
    place = table_step[first_step.slot];
    place.offset = place.offset + first_step.offset;
    return place;
  endfunction

  // The places two to four blocks on are built for two slots a cycle, one table step
  // per stage, so a swap reaches every slot within 16 cycles. Restarted clients insert
  // idles until their lag reaches LOW, well after that.
  logic [3:0]              sweep;
  logic [1:0][2:0][4:0]    sweep_slot;
  place_t [1:0][2:0]       sweep_place;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep >= 4'd9) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      sweep_slot[e][0] <= 5'(sweep) + 5'(10 * e);
      sweep_place[e][0] <= next_one[5'(sweep) + 5'(10 * e)];
      for (int k = 1; k < 3; k++) begin
        sweep_slot[e][k] <= sweep_slot[e][k-1];
        sweep_place[e][k] <= chain(sweep_place[e][k-1], next_one);
      end
      for (int k = 1; k < 3; k++) begin
        next_more[k-1][sweep_slot[e][k]] <= sweep_place[e][k];
      end
      next_more[2][sweep_slot[e][2]] <= chain(sweep_place[e][2], next_one);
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

  function automatic place_t step(input place_t place, input int k);
    place_t result;
    result = next_place[k][place.slot];
    result.offset = result.offset + place.offset;
    return result;
  endfunction

  // BLOCK LOOKUP
  // Class bits written at this edge come from the classifiers, so a block carried from
  // one operand to the next keeps correct class bits.
  function automatic block_t resolve(input place_t place, input age_t age);
    block_t block;
    span_t dp;
    logic [1:0] ring;
    dp = span_t'(age) - span_t'({2'b00, place.offset});
    ring = ring_back(ring_next, dp);
    block.slot = place.slot;
    block.offset = place.offset;
    block.cycle = slot_cycle[place.slot];
    block.plane = slot_plane[place.slot];
    block.word = 6'(ring * CYCLES) + 6'(block.cycle);
    block.avail = avail_of(dp, block.cycle);
    if (class_write && class_word == block.word) begin
      block.deletable = class_deletable[block.plane];
      block.gap = class_gap[block.plane];
    end else begin
      block.deletable = slot_deletable[ring][place.slot];
      block.gap = slot_gap[ring][place.slot];
    end
    return block;
  endfunction

  // The same lookups with a one-hot slot, which keeps the fanout of each flop small.
  function automatic block_t resolve_hot(input place_t place, input logic [SLOTS-1:0] hot, input age_t age);
    block_t block;
    span_t dp;
    logic [1:0] ring;
    logic [ROUNDS-1:0] deletable;
    logic [ROUNDS-1:0] gap;
    dp = span_t'(age) - span_t'({2'b00, place.offset});
    ring = ring_back(ring_next, dp);
    block.slot = place.slot;
    block.offset = place.offset;
    block.cycle = '0;
    block.plane = '0;
    deletable = '0;
    gap = '0;
    for (int s = 0; s < SLOTS; s++) begin
      block.cycle = block.cycle | ({4{hot[s]}} & slot_cycle[s]);
      block.plane = block.plane | ({2{hot[s]}} & slot_plane[s]);
      for (int r = 0; r < ROUNDS; r++) begin
        deletable[r] = deletable[r] | (hot[s] & slot_deletable[r][s]);
        gap[r] = gap[r] | (hot[s] & slot_gap[r][s]);
      end
    end
    block.word = 6'(ring * CYCLES) + 6'(block.cycle);
    block.avail = avail_of(dp, block.cycle);
    if (class_write && class_word == block.word) begin
      block.deletable = class_deletable[block.plane];
      block.gap = class_gap[block.plane];
    end else begin
      block.deletable = deletable[ring];
      block.gap = gap[ring];
    end
    return block;
  endfunction

  function automatic place_t step_hot(input place_t place, input logic [SLOTS-1:0] hot, input int k);
    place_t result;
    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result = result | ({$bits(place_t){hot[s]}} & next_place[k][s]);
    end
    result.offset = result.offset + place.offset;
    return result;
  endfunction

  function automatic block_t refresh(input block_t block, input age_t age);
    block_t result;
    result = block;
    result.avail = avail_of(span_t'(age) - span_t'({2'b00, block.offset}), block.cycle);
    if (class_write && class_word == block.word) begin
      result.deletable = class_deletable[block.plane];
      result.gap = class_gap[block.plane];
    end
    return result;
  endfunction

  function automatic block_t rebase(input block_t block, input logic [3:0] base);
    block_t result;
    result = block;
    result.offset = block.offset - base;
    return result;
  endfunction

  function automatic place_t rebase_place(input place_t place, input logic [3:0] base);
    place_t result;
    result = place;
    result.offset = place.offset - base;
    return result;
  endfunction

  // TRANSFER SEQUENCE
  logic       issue;
  logic       issue_next;               // issue in the cycle after this edge
  logic [3:0] transfer;


  function automatic logic [3:0] transfer_add(input logic [3:0] base, input int k);
    logic [4:0] sum;
    sum = 5'(base) + 5'(k);
    return (sum >= 5'd10) ? 4'(sum - 5'd10) : 4'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= '0;
    end else if (issue) begin
      transfer <= transfer_add(transfer, 1);
    end
  end

  function automatic logic slot_enable(input logic [4:0] slot);
    return client_valid[slot] & egress_valid[slot] & (client_id[slot] < 5'(CLIENTS));
  endfunction

  // CLIENT STATE
  logic [CLIENTS-1:0][4:0] head;
  age_t [CLIENTS-1:0]      age;         // age at the next edge
  logic [CLIENTS-1:0]      in_gap;
  adjust_t [CLIENTS-1:0]   adjust;      // pending adjustment
  logic [CLIENTS-1:0]      reload;
  logic [CLIENTS-1:0]      limit;
  logic [CLIENTS-1:0]      restart_any;
  logic                    changed_any;

  assign changed_any = |restart;

  // A swap restart gives F1 = Fs, a LIMIT restart the next fabric round.
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      band_t band;
      band = band_of(age[c], threshold_now);
      limit[c] = client_used[c] & band.limit;
      restart_any[c] = restart[c] | limit[c];
    end
  end

  function automatic age_t restart_age_of(input logic swap);
    return (swap || round_next) ? 4'sd0 : -4'sd1;
  endfunction

  // SLOT INFO OF THE TRANSFER AFTER THE NEXT ONE
  // In the cycle after this edge the transfer after the next one is
  // transfer + 1 + issue + issue_next, counted from this cycle's transfer. The three
  // candidates are looked up in full and the issue permissions only pick one, so the
  // pending update below starts from a register rather than from the permission flop.
  slot_info_t [1:0] info_after;

  function automatic slot_info_t info_of(input logic [3:0] index, input int lane);
    slot_info_t info;
    logic [4:0] slot;
    slot = 5'(2 * index + lane);
    info.enable = slot_enable(slot);
    info.client = client_id[slot];
    info.first = first_slot[client_id[slot]];
    info.stale = changed_any & (~info.enable | restart[info.client]);
    return info;
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      slot_info_t [2:0] candidate;
      for (int k = 0; k < 3; k++) begin
        candidate[k] = info_of(transfer_add(transfer, k + 1), l);
      end
      info_after[l] <= candidate[2'(issue) + 2'(issue_next)];
    end
  end

  // PENDING OPERANDS
  // Raw window of the transfer after the next one, from the client state before this
  // edge. A client decided at this edge or the next is taken from the forwarded state.
  pending_t [1:0] pending;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      slot_info_t info;
      logic [4:0] client;
      logic [4:0] slot;
      age_t age_one;
      logic reload_one;
      info = info_after[l];
      client = info.client;
      if (info.enable && restart_any[client]) begin
        slot = first_slot[client];
        age_one = restart_age_of(restart[client]);
        pending[l].in_gap <= 1'b1;
        pending[l].adjust <= ADJUST_NONE;
        reload_one = 1'b1;
      end else begin
        slot = head[client];
        age_one = age_step(age[client], round_next);
        pending[l].in_gap <= in_gap[client];
        pending[l].adjust <= adjust[client];
        reload_one = reload[client];
      end
      pending[l].enable <= info.enable;
      pending[l].stale <= info.stale | (changed_any & (~info.enable | restart[client]));
      pending[l].client <= client;
      pending[l].age <= age_step(age_one, round_after);
      pending[l].reload <= reload_one & (age_step(age_one, round_after) < threshold_after_low);
      pending[l].window[0] <= '{slot: slot, offset: 4'd0};
      pending[l].window_hot[0] <= SLOTS'(1) << slot;
      for (int k = 1; k < 4; k++) begin
        pending[l].window[k] <= next_place[k-1][slot];
        pending[l].window_hot[k] <= SLOTS'(1) << next_place[k-1][slot].slot;
      end
      pending[l].first <= info.first;
      pending[l].first_hot <= SLOTS'(1) << info.first;
      for (int k = 0; k < 4; k++) begin
        pending[l].start[k] <= next_place[k][info.first];
      end
    end
  end

  // DECISION
  operand_t [1:0]  operand;
  logic            same;
  logic [1:0]      lane_enable;
  logic [1:0][4:0] lane_client;
  logic [1:0][1:0] lane_kind;
  logic [1:0][2:0] lane_plane;
  logic [1:0][5:0] lane_word;
  logic [1:0]      lane_insert;
  logic [1:0]      lane_delete;
  logic [1:0]      lane_underflow;
  logic [1:0]      lane_overflow;
  logic [1:0]      lane_normal;         // the lane's client takes its state from this decision
  logic [1:0][2:0] advance;             // blocks taken from the window, by operand
  logic [1:0]      dropped;
  logic [1:0]      result_gap;
  adjust_t [1:0]   result_adjust;

  typedef struct packed {
    logic [1:0] kind;
    logic       insert;
    logic       deletion;
    logic       underflow;
    logic [1:0] taken;
    logic       gap;
    adjust_t    adjust;
    logic       second;                 // the block after the head is sent
  } step_t;

  // Pending adjustment after a decision that neither inserts nor deletes
  function automatic adjust_t adjust_after(input logic high, input logic low, input adjust_t adjust);
    if (high) return ADJUST_DELETE;
    if (low) return ADJUST_INSERT;
    return adjust;
  endfunction

  // Steps 3 to 6 for one head.
  function automatic step_t decide(input block_t head_block, input block_t next_block, input logic high,
                                   input logic low, input logic gap, input adjust_t adjust);
    step_t result;
    result = '0;
    result.gap = gap;
    result.adjust = adjust_after(high, low, adjust);
    if (!head_block.avail) begin
      if (gap) begin
        result.kind = 2'(KIND_IDLE);
        result.insert = 1'b1;
        result.adjust = ADJUST_NONE;
      end else begin
        result.kind = 2'(KIND_ERROR);
        result.underflow = 1'b1;
        result.adjust = ADJUST_NONE;
      end
    end else if ((high || adjust.deletion) && head_block.deletable && next_block.avail) begin
      result.kind = 2'(KIND_BLOCK);
      result.deletion = 1'b1;
      result.taken = 2'd2;
      result.gap = next_block.gap;
      result.adjust = ADJUST_NONE;
      result.second = 1'b1;
    end else if ((low || adjust.insertion) && gap) begin
      result.kind = 2'(KIND_IDLE);
      result.insert = 1'b1;
      result.adjust = ADJUST_NONE;
    end else begin
      result.kind = 2'(KIND_BLOCK);
      result.taken = 2'd1;
      result.gap = head_block.gap;
    end
    return result;
  endfunction

  function automatic logic band_high(input band_t band, input logic [3:0] offset);
    return (offset == 4'd0) ? band.high[0] : (offset == 4'd1) ? band.high[1] : band.high[2];
  endfunction

  function automatic logic band_low(input band_t band, input logic [3:0] offset);
    return (offset == 4'd0) ? band.low[0] : (offset == 4'd1) ? band.low[1] : band.low[2];
  endfunction

  always_comb begin
    step_t [1:0] first_step;
    step_t [3:0] second_step;           // lane 1 of a shared client after 0, 1 or 2 blocks or a drop
    step_t chosen;
    block_t [1:0] sent;
    block_t second_sent;
    adjust_t adjust_sent;               // lane 0 sent its head

    for (int l = 0; l < 2; l++) begin
      logic [4:0] slot;
      slot = 5'(2 * transfer + l);
      lane_enable[l] = operand[l].stale ? slot_enable(slot) : operand[l].enable;
      lane_client[l] = operand[l].stale ? client_id[slot] : operand[l].client;
    end
    same = operand[0].enable & operand[1].enable & ~operand[0].stale & ~operand[1].stale
           & (operand[0].client == operand[1].client);
    for (int l = 0; l < 2; l++) begin
      lane_normal[l] = issue & lane_enable[l] & ~operand[l].stale & ~restart_any[operand[l].client];
    end
    lane_normal[1] = lane_normal[1] & ~same;

    for (int l = 0; l < 2; l++) begin
      first_step[l] = decide(operand[l].window[0], operand[l].window[1], operand[l].band.high[0],
                             operand[l].band.low[0], operand[l].in_gap, operand[l].adjust);
      sent[l] = first_step[l].second ? operand[l].window[1] : operand[l].window[0];
    end

    // Lane 1 of a shared client takes the adjustment that lane 0 leaves, known from
    // registers for each outcome. A lane 0 that keeps its head has inserted or
    // underflowed, and a deletion or a drop clears it too.
    adjust_sent = adjust_after(operand[0].band.high[0], operand[0].band.low[0], operand[0].adjust);
    second_step[0] = decide(operand[0].window[0], operand[0].window[1], operand[0].band.high[0],
                            operand[0].band.low[0], operand[0].in_gap, ADJUST_NONE);
    second_step[1] = decide(operand[0].window[1], operand[0].window[2],
                            band_high(operand[0].band, operand[0].window[1].offset),
                            band_low(operand[0].band, operand[0].window[1].offset), operand[0].window[0].gap,
                            adjust_sent);
    second_step[2] = decide(operand[0].window[2], operand[0].window[3],
                            band_high(operand[0].band, operand[0].window[2].offset),
                            band_low(operand[0].band, operand[0].window[2].offset), operand[0].window[1].gap,
                            ADJUST_NONE);
    // After a drop the lag at the new head is below HIGH, so nothing is deleted.
    second_step[3] = decide(operand[0].first, operand[0].first, 1'b0, operand[0].band.low[2], operand[0].in_gap,
                            ADJUST_NONE);

    lane_kind = '0;
    lane_plane = '0;
    lane_word = '0;
    lane_insert = '0;
    lane_delete = '0;
    lane_underflow = '0;
    lane_overflow = '0;
    advance = '0;
    dropped = '0;
    result_gap[0] = operand[0].in_gap;
    result_gap[1] = operand[1].in_gap;
    result_adjust[0] = operand[0].adjust;
    result_adjust[1] = operand[1].adjust;
    chosen = '0;
    second_sent = '0;

    for (int l = 0; l < 2; l++) begin
      if (!lane_enable[l]) begin
        lane_kind[l] = 2'(KIND_ERROR);
      end else if (operand[l].stale) begin
        lane_kind[l] = 2'(KIND_IDLE);
        lane_insert[l] = 1'b1;
      end else if (operand[l].band.limit) begin
        lane_kind[l] = 2'(KIND_ERROR);
      end else if (l == 1 && same) begin
        if (dropped[0]) begin
          chosen = second_step[3];
          second_sent = operand[0].first;
        end else begin
          case (advance[0])
            3'd0: chosen = second_step[0];
            3'd1: chosen = second_step[1];
            default: chosen = second_step[2];
          endcase
          case ({advance[0], chosen.second})
            {3'd0, 1'b0}: second_sent = operand[0].window[0];
            {3'd0, 1'b1}, {3'd1, 1'b0}: second_sent = operand[0].window[1];
            {3'd1, 1'b1}, {3'd2, 1'b0}: second_sent = operand[0].window[2];
            default: second_sent = operand[0].window[3];
          endcase
        end
        lane_kind[l] = chosen.kind;
        lane_insert[l] = chosen.insert;
        lane_delete[l] = chosen.deletion;
        lane_underflow[l] = chosen.underflow;
        lane_plane[l][second_sent.plane] = chosen.kind == 2'(KIND_BLOCK);
        lane_word[l] = second_sent.word;
        advance[0] = advance[0] + 3'(chosen.taken);
        result_gap[0] = chosen.gap;
        result_adjust[0] = chosen.adjust;
      end else if (operand[l].band.drop) begin
        lane_kind[l] = 2'(KIND_ERROR);
        lane_overflow[l] = 1'b1;
        dropped[l] = 1'b1;
        result_adjust[l] = ADJUST_NONE;
      end else begin
        lane_kind[l] = first_step[l].kind;
        lane_insert[l] = first_step[l].insert;
        lane_delete[l] = first_step[l].deletion;
        lane_underflow[l] = first_step[l].underflow;
        lane_plane[l][sent[l].plane] = first_step[l].kind == 2'(KIND_BLOCK);
        lane_word[l] = sent[l].word;
        advance[l] = 3'(first_step[l].taken);
        result_gap[l] = first_step[l].gap;
        result_adjust[l] = first_step[l].adjust;
      end
    end

    if (!issue) begin
      lane_kind = '0;
      lane_plane = '0;
      lane_insert = '0;
      lane_delete = '0;
      lane_underflow = '0;
      lane_overflow = '0;
      advance = '0;
      dropped = '0;
      result_gap[0] = operand[0].in_gap;
      result_gap[1] = operand[1].in_gap;
      result_adjust[0] = operand[0].adjust;
      result_adjust[1] = operand[1].adjust;
    end
  end

  assign read_enable = lane_plane;
  assign read_address = lane_word;

  // FORWARDING
  // Every place the head can move to is prepared from the registered operand, and the
  // decision only picks one. Blocks 4 to 7 are looked up here, one table level from the
  // operand, and the places after them are carried raw.
  operand_t [1:0] forward;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      operand_t op;
      age_t age_one;
      block_t [7:0] blocks;             // window blocks 0 to 7, or drop blocks 0 to 4
      place_t [7:0] places;             // raw places 4 to 11, or drop places 4 to 8
      place_t [3:0] lookup_source;
      place_t lookup_base;
      block_t first_block;
      logic [4:0] first_place;
      place_t [3:0] start_places;
      logic [3:0] base;
      logic [2:0] pick;
      logic drop_mode;
      logic reload_mode;

      op = operand[l];
      age_one = op.age_next;
      drop_mode = op.band.drop & ~op.reload;
      reload_mode = op.reload;

      // Sources of the four lookups of this cycle
      for (int k = 0; k < 4; k++) begin
        if (reload_mode) begin
          lookup_source[k] = (k == 0) ? '{slot: op.first.slot, offset: 4'd0} : op.start[k-1];
        end else if (drop_mode) begin
          lookup_source[k] = '{slot: op.start[k].slot, offset: op.start[k].offset + 4'd2};
        end else begin
          lookup_source[k] = op.tail[k];
        end
      end
      if (reload_mode) begin
        lookup_base = op.start[3];
      end else if (drop_mode) begin
        lookup_base = '{slot: op.start[3].slot, offset: op.start[3].offset + 4'd2};
      end else begin
        lookup_base = op.tail[3];
      end

      for (int k = 0; k < 4; k++) begin
        blocks[k] = refresh(op.window[k], age_one);
        blocks[k+4] = resolve(lookup_source[k], age_one);
        places[k] = op.tail[k];
        places[k+4] = step(lookup_base, k);
      end
      first_block = resolve('{slot: op.first.slot, offset: 4'd2}, age_one);

      // In drop mode the window is the round two rounds on: the first block, then
      // blocks 1 to 4 looked up above.
      if (drop_mode && dropped[l]) begin
        blocks[0] = first_block;
        for (int k = 0; k < 3; k++) begin
          blocks[k+1] = blocks[k+4];
        end
        blocks[4] = blocks[7];
        places[0] = lookup_base;
        for (int k = 0; k < 4; k++) begin
          places[k+1] = places[k+4];
        end
      end
      if (reload_mode) begin
        for (int k = 0; k < 4; k++) begin
          blocks[k] = blocks[k+4];
        end
        places[0] = lookup_base;
        for (int k = 0; k < 3; k++) begin
          places[k+1] = places[k+4];
        end
      end

      // Refresh of the first slot and its round while the window is rebuilt from it
      first_place = op.first.slot;
      start_places = op.start;
      if (reload_mode) begin
        first_place = first_slot[op.client];
        for (int k = 0; k < 4; k++) begin
          start_places[k] = next_place[k][first_slot[op.client]];
        end
      end

      pick = (l == 0) ? advance[0] : advance[1];
      if (reload_mode) begin
        pick = '0;
      end
      base = blocks[pick].offset;

      forward[l] = op;
      forward[l].in_gap = result_gap[l];
      forward[l].adjust = result_adjust[l];
      for (int k = 0; k < 4; k++) begin
        forward[l].window[k] = rebase(blocks[3'(pick) + 3'(k)], base);
        forward[l].tail[k] = rebase_place(places[3'(pick) + 3'(k)], base);
      end
      forward[l].age = age_one - age_t'(base);
      forward[l].age_next = age_step(age_one, round_after) - age_t'(base);
      forward[l].band = band_of(forward[l].age, threshold_next);
      forward[l].reload = reload_mode & forward[l].band.low[0];
      forward[l].first = first_block;
      forward[l].first.slot = first_place;
      forward[l].start = start_places;
    end
  end

  // FORWARDED STATE OF THE LAST DECISION
  operand_t [1:0] carried;
  logic [1:0]     carried_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      carried[l] <= forward[l];
      carried_valid[l] <= lane_normal[l] & rst_n;
    end
  end

  function automatic operand_t age_operand(input operand_t op);
    operand_t result;
    result = op;
    result.age = op.age_next;
    result.age_next = age_step(op.age_next, round_after);
    for (int k = 0; k < 4; k++) begin
      result.window[k] = refresh(op.window[k], result.age);
    end
    result.first = refresh(op.first, result.age);
    result.band = band_of(result.age, threshold_next);
    result.reload = op.reload & result.band.low[0];
    return result;
  endfunction

  function automatic operand_t operand_of(input pending_t entry);
    operand_t result;
    result.enable = entry.enable;
    result.stale = entry.stale;
    result.client = entry.client;
    result.reload = entry.reload;
    result.age = entry.age;
    result.age_next = age_step(entry.age, round_after);
    result.in_gap = entry.in_gap;
    result.adjust = entry.adjust;
    result.band = band_of(entry.age, threshold_next);
    for (int k = 0; k < 4; k++) begin
      result.window[k] = resolve_hot(entry.window[k], entry.window_hot[k], entry.age);
      result.tail[k] = step_hot(entry.window[3], entry.window_hot[3], k);
    end
    result.first = resolve_hot('{slot: entry.first, offset: 4'd2}, entry.first_hot, entry.age);
    result.start = entry.start;
    return result;
  endfunction

  // NEXT OPERANDS
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      operand_t next;
      logic [4:0] client;
      logic [4:0] slot;
      if (!issue) begin
        next = forward[l];
        if (operand[l].stale) begin
          // The client of a slot changed at the swap, so it restarted and its window is rebuilt.
          slot = 5'(2 * transfer + l);
          next.enable = slot_enable(slot);
          next.client = client_id[slot];
          next.stale = 1'b0;
          next.age = age_step(age[client_id[slot]], round_next);
          next.age_next = age_step(next.age, round_after);
          next.in_gap = 1'b1;
          next.adjust = ADJUST_NONE;
          next.reload = 1'b1;
          next.band = band_of(next.age, threshold_next);
        end
        next.stale = next.stale | (changed_any & (~next.enable | restart[next.client]));
      end else begin
        client = pending[l].client;
        next = operand_of(pending[l]);
        if (carried_valid[0] && carried[0].client == client) begin
          next = age_operand(carried[0]);
        end else if (carried_valid[1] && carried[1].client == client) begin
          next = age_operand(carried[1]);
        end
        if (lane_normal[0] && operand[0].client == client) begin
          next = forward[0];
        end else if (lane_normal[1] && operand[1].client == client) begin
          next = forward[1];
        end
        if (pending[l].reload) begin
          next = operand_of(pending[l]);
        end
        next.enable = pending[l].enable;
        next.stale = pending[l].stale | (changed_any & (~pending[l].enable | restart[client]));
        next.client = client;
      end
      if (next.enable && restart_any[next.client]) begin
        next.age = restart_age_of(restart[next.client]);
        next.age_next = age_step(next.age, round_after);
        next.in_gap = 1'b1;
        next.adjust = ADJUST_NONE;
        next.reload = 1'b1;
        next.band = band_of(next.age, threshold_next);
      end
      if (!rst_n) begin
        next.enable = 1'b0;
        next.stale = 1'b0;
      end
      operand[l] <= next;
    end
  end

  // CLIENT STATE UPDATE
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (!rst_n) begin
        head[c] <= '0;
        age[c] <= '0;
        in_gap[c] <= 1'b0;
        adjust[c] <= ADJUST_NONE;
        reload[c] <= 1'b0;
      end else if (restart_any[c]) begin
        head[c] <= first_slot[c];
        age[c] <= restart_age_of(restart[c]);
        in_gap[c] <= 1'b1;
        adjust[c] <= ADJUST_NONE;
        reload[c] <= 1'b1;
      end else if (lane_normal[0] && operand[0].client == 5'(c)) begin
        head[c] <= forward[0].window[0].slot;
        age[c] <= forward[0].age;
        in_gap[c] <= forward[0].in_gap;
        adjust[c] <= forward[0].adjust;
        reload[c] <= forward[0].reload;
      end else if (lane_normal[1] && operand[1].client == 5'(c)) begin
        head[c] <= forward[1].window[0].slot;
        age[c] <= forward[1].age;
        in_gap[c] <= forward[1].in_gap;
        adjust[c] <= forward[1].adjust;
        reload[c] <= forward[1].reload;
      end else begin
        age[c] <= age_step(age[c], round_next);
        reload[c] <= reload[c] & (age_step(age[c], round_next) < threshold_next.low[0]);
        if (reload[c]) begin
          head[c] <= first_slot[c];
        end
      end
    end
  end

  // COUNTERS
  // A register write clears a count in the cycle that it takes effect, and the clear wins.
  function automatic logic [15:0] count_wide(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] count_narrow(input logic [7:0] count, input logic [1:0] step);
    logic [8:0] sum;
    sum = 9'(count) + 9'(step);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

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
        count_insert[c] <= count_wide(count_insert[c], inserts);
        count_delete[c] <= count_wide(count_delete[c], deletes);
      end
      if (!rst_n || clear_fault[c]) begin
        count_underflow[c] <= '0;
        count_overflow[c] <= '0;
      end else begin
        count_underflow[c] <= count_narrow(count_underflow[c], underflows);
        count_overflow[c] <= count_narrow(count_overflow[c], overflows);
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
    .rst_pin_n (rst_pin_n),
    .push      (issued),
    .push_round(issued_round),
    .push_data (payload),
    .issue_allowed(issue),
    .issue_next(issue_next),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_round  (tx_round),
    .tx_ready  (tx_ready)
  );

endmodule
