// Walk control: issue, stage pipeline and commit of every sequencer operation.
// The issue engine sends one read step a cycle to the record banks (and, for the first step
// of an operation, to the state macros); a walk sends its pass 1 steps and then its pass 2
// steps, and the next operation follows with no bubble. Each step travels down a token
// pipeline of fixed length, so every stage knows which walk context, lanes and group it
// serves, and the writes of different operations land in different cycles. Two walk contexts
// with their sacked-now vectors alternate between walks; rewrites and configuration accesses
// use a third, single-operation context.
module rack_walk_control
  import rack_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // operation register
  input  logic                    op_valid,
  input  logic [1:0]              op_kind,
  input  logic                    op_rescan,
  input  logic [LCONN_W-1:0]      op_conn,
  input  logic [SACK_W-1:LCONN_W] op_payload,
  output logic                    op_issue,
  output logic                    op_hold,
  input  logic [NEWEST_W-1:0]     op_newest,

  // ring pointers
  input  logic [SLOT_W-1:0]       ring_head [LOCAL_CONNS],
  input  logic [COUNT_W-1:0]      ring_count [LOCAL_CONNS],
  input  logic [LOCAL_CONNS-1:0]  ring_open,
  output logic                    retire_valid,
  output logic [LCONN_W-1:0]      retire_conn,
  output logic [SLOT_W-1:0]       retire_head,
  output logic [COUNT_W-1:0]      retire_count,
  output logic                    open_valid,
  output logic                    close_valid,
  output logic [LCONN_W-1:0]      config_conn,
  output logic                    pending_set,
  output logic [LCONN_W-1:0]      pending_set_conn,

  // loss-report queue
  input  logic                    loss_entry_free,
  output logic                    loss_reserve,
  output logic                    loss_release,
  output logic                    loss_push,
  output logic [SLOSS_W-1:0]      loss_report,

  // completion
  output logic                    land_valid,
  output logic [LCONN_W-1:0]      land_conn,
  output logic                    config_done,
  output logic [31:0]             config_rdata,
  output logic                    malformed,

  // record banks
  output logic [BANK_ADDR_W-1:0]  bank_read_address,
  output logic [BANKS-1:0]        bank_read_enable,
  output logic [BANK_ADDR_W-1:0]  walk_write_address,
  output logic                    walk_write_half,
  output logic [BANKS-1:0]        bank_reserved,
  output logic                    shared_port_busy,
  output logic                    rewrite_write,
  output logic [3:0]              rewrite_bank,
  output logic [BANK_ADDR_W-1:0]  rewrite_address,
  output logic [REC_W-1:0]        rewrite_record,

  // state macros
  output logic                    state_read_enable,
  output logic [LCONN_W-1:0]      state_read_address,
  input  logic [STATE_W-1:0]      state_read_data,
  output logic                    state_write_enable,
  output logic [LCONN_W-1:0]      state_write_address,
  output logic [STATE_W-1:0]      state_write_data,
  output logic [STATE_W-1:0]      state_write_mask,

  // lanes, pass 1
  output logic                    lane_load,
  output logic                    lane_bank_select,
  output logic [LANES-1:0]        lane_compare_valid,
  output logic [LANES-1:0]        lane_position_zero,
  output logic [31:0]             lane_carry_end,
  output logic [31:0]             compare_snd_una,
  output logic [31:0]             compare_cum_ack,
  output logic [3:0]              compare_block_enable,
  output logic [31:0]             compare_left [4],
  output logic [31:0]             compare_right [4],
  output logic [NEWEST_W-1:0]     compare_newest,
  input  logic [31:0]             lane_record_end [LANES],
  input  logic [LANES-1:0]        lane_cumacked,
  input  logic [LANES-1:0]        lane_before,
  input  logic [LANES-1:0]        lane_sacked_now,

  // max tree output
  input  logic                    tree_valid,
  input  logic [TS_W-1:0]         tree_ts,
  input  logic [31:0]             tree_end,

  // lanes, pass 2
  output logic [TS_W-1:0]         lane_rack_ts,
  output logic [NEWEST_W-1:0]     lane_newest,
  output logic [LANES-1:0]        lane_vector_bits,
  output logic                    lane_rack_valid,
  output logic [23:0]             lane_reorder_window,
  output logic [LANES-1:0]        lane_position_open,
  output logic                    lane_declare,
  output logic                    lane_allow_write,
  input  logic [LANES-1:0]        lane_lose_declared,
  input  logic [LANES-1:0]        lane_lose_undeclared,

  output logic                    lanes_active,
  output logic                    busy
);

  localparam int LANE_W = $clog2(LANES);
  localparam int GROUP_W = SLOT_W - LANE_W;
  localparam int TREE_DEPTH = LANE_W;
  localparam int ST_P2A = 3 + TREE_DEPTH;
  localparam int ST_P2B = 4 + TREE_DEPTH;
  localparam int ST_COUNT = 5 + TREE_DEPTH;
  localparam int ST_COMMIT = 6 + TREE_DEPTH;
  localparam int ST_LAND = ST_COMMIT;

  localparam logic [1:0] KIND_WALK = 2'd0;
  localparam logic [1:0] KIND_REWRITE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [STATE_W-1:0] BASE_MASK = {{(STATE_W-ST_REO_BASE_LSB-REO_BASE_W){1'b0}}, {REO_BASE_W{1'b1}}, {ST_REO_BASE_LSB{1'b0}}};

  typedef struct packed {
    logic                valid;
    logic [1:0]          kind;
    logic                pass2;
    logic                first;
    logic                last;
    logic                wid;
    logic [LANES-1:0]    mask;
    logic [LANES-1:0]    zero;
    logic [3:0]          step;
    logic [GROUP_W-1:0]  group;
    logic [LCONN_W-1:0]  conn;
  } token_t;

  function automatic logic [6:0] lane_count(input logic [LANES-1:0] bits);
    logic [6:0] total;
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      total = total + 7'(bits[l]);
    end
    return total;
  endfunction

  function automatic logic [SLOT_W-1:0] group_base(input logic [GROUP_W-1:0] group);
    return {group, {LANE_W{1'b0}}};
  endfunction

  // ---------------------------------------------------------------------------------------
  // Issue engine

  token_t token [ST_LAND + 1];
  token_t next_token;

  logic issue_active;
  logic issue_pass2;
  logic [3:0] issue_step;
  logic [3:0] issue_steps;
  logic [6:0] issue_remaining;
  logic [6:0] issue_span;
  logic [LCONN_W-1:0] issue_conn;
  logic [GROUP_W-1:0] issue_group;
  logic [LANE_W-1:0] issue_offset;
  logic issue_wid;
  logic next_wid;

  logic [1:0] context_active;
  logic single_active;

  logic [SLOT_W-1:0] op_head;
  logic [COUNT_W-1:0] op_count;
  logic [LANE_W-1:0] op_offset;
  logic [6:0] op_span;
  logic [3:0] op_steps;
  logic [SLOT_W-1:0] op_slot;
  logic [SLOT_W-1:0] op_distance;
  logic op_outstanding;
  logic [1:0] op_reg;
  logic op_write;
  logic [2:0] op_sack_count;
  logic op_dsack;
  logic start_walk;
  logic start_single;

  assign op_head = ring_head[op_conn];
  assign op_count = ring_count[op_conn];
  assign op_offset = op_head[LANE_W-1:0];
  assign op_span = 7'(op_offset) + op_count;
  assign op_steps = (op_span <= 7'(LANES)) ? 4'd1 : 4'((op_span + 7'(LANES - 1)) >> LANE_W);
  assign op_slot = op_payload[LCONN_W + REC_W +: SLOT_W];
  assign op_distance = op_slot - op_head;
  assign op_outstanding = COUNT_W'(op_distance) < op_count;
  assign op_reg = op_payload[LCONN_W + 32 +: 2];
  assign op_write = op_payload[LCONN_W + 34];
  assign op_sack_count = op_payload[SACK_COUNT_LSB +: 3];
  assign op_dsack = op_payload[SACK_DSACK];

  assign start_walk = !issue_active && op_valid && (op_kind == KIND_WALK) && !context_active[next_wid];
  assign start_single = !issue_active && op_valid && (op_kind != KIND_WALK) && !single_active;
  assign op_issue = start_walk || start_single;

  always_comb begin
    next_token = '0;
    if (issue_active) begin
      next_token.valid = 1'b1;
      next_token.kind = KIND_WALK;
      next_token.pass2 = issue_pass2;
      next_token.last = (issue_step == issue_steps - 4'd1);
      next_token.wid = issue_wid;
      next_token.step = issue_step;
      next_token.group = issue_group + GROUP_W'(issue_step);
      next_token.conn = issue_conn;
      for (int l = 0; l < LANES; l++) begin
        next_token.mask[l] = ((issue_step != '0) || (LANE_W'(l) >= issue_offset)) && (7'(l) < issue_remaining);
      end
    end else if (start_walk) begin
      next_token.valid = 1'b1;
      next_token.kind = KIND_WALK;
      next_token.first = 1'b1;
      next_token.last = (op_steps == 4'd1);
      next_token.wid = next_wid;
      next_token.group = op_head[SLOT_W-1:LANE_W];
      next_token.conn = op_conn;
      for (int l = 0; l < LANES; l++) begin
        next_token.mask[l] = (LANE_W'(l) >= op_offset) && (7'(l) < op_span);
        next_token.zero[l] = (LANE_W'(l) == op_offset) && (op_count != '0);
      end
    end else if (start_single) begin
      next_token.valid = 1'b1;
      next_token.kind = op_kind;
      next_token.last = 1'b1;
      next_token.conn = op_conn;
      if (op_kind == KIND_REWRITE) begin
        next_token.group = op_slot[SLOT_W-1:LANE_W];
        next_token.mask = op_outstanding ? (LANES'(1) << op_slot[LANE_W-1:0]) : '0;
      end else begin
        next_token.first = !op_write && (op_reg != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_pass2 <= 1'b0;
      issue_step <= '0;
      issue_steps <= '0;
      issue_remaining <= '0;
      issue_span <= '0;
      issue_conn <= '0;
      issue_group <= '0;
      issue_offset <= '0;
      issue_wid <= 1'b0;
      next_wid <= 1'b0;
    end else if (issue_active) begin
      if (next_token.last) begin
        if (!issue_pass2) begin
          issue_pass2 <= 1'b1;
          issue_step <= '0;
          issue_remaining <= issue_span;
        end else begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_step <= issue_step + 4'd1;
        issue_remaining <= issue_remaining - 7'(LANES);
      end
    end else if (start_walk) begin
      issue_active <= 1'b1;
      issue_steps <= op_steps;
      issue_span <= op_span;
      issue_conn <= op_conn;
      issue_group <= op_head[SLOT_W-1:LANE_W];
      issue_offset <= op_offset;
      issue_wid <= next_wid;
      next_wid <= !next_wid;
      if (op_steps == 4'd1) begin
        issue_pass2 <= 1'b1;
        issue_step <= '0;
        issue_remaining <= op_span;
      end else begin
        issue_pass2 <= 1'b0;
        issue_step <= 4'd1;
        issue_remaining <= op_span - 7'(LANES);
      end
    end
  end

  // token pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= ST_LAND; s++) begin
        token[s] <= '0;
      end
    end else begin
      token[0] <= next_token;
      for (int s = 1; s <= ST_LAND; s++) begin
        token[s] <= token[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Stage 0: bank and state reads

  logic [SLOT_W-1:0] read_base;
  assign read_base = group_base(token[0].group);
  assign bank_read_address = {token[0].conn, read_base[5:4]};
  assign state_read_enable = token[0].valid && token[0].first;
  assign state_read_address = token[0].conn;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_enable[b] = token[0].valid && token[0].mask[b % LANES];
      if (LANES < BANKS) begin
        bank_read_enable[b] = bank_read_enable[b] && (read_base[3] == b[3]);
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Walk contexts

  logic [LCONN_W-1:0] walk_conn [2];
  logic [SLOT_W-1:0] walk_head [2];
  logic [COUNT_W-1:0] walk_count [2];
  logic [LANE_W-1:0] walk_offset [2];
  logic [LANE_W-1:0] walk_last_lane [2];
  logic [1:0] walk_rescan;
  logic [1:0] walk_dsack;
  logic [1:0] walk_reserved;
  logic [31:0] walk_cum_ack [2];
  logic [STATE_W-1:0] walk_state [2];
  logic [1:0] walk_below;
  logic [1:0] walk_advance;
  logic [1:0] walk_beyond;
  logic [23:0] walk_window_same [2];
  logic [1:0] acc_valid;
  logic [TS_W-1:0] acc_ts [2];
  logic [31:0] acc_end [2];
  logic [COUNT_W-1:0] walk_retired [2];
  logic [COUNT_W-1:0] walk_remaining [2];
  logic [SLOT_W-1:0] walk_head_new [2];
  logic [1:0] walk_armed_kept;
  logic [3:0] walk_mult [2];
  logic [4:0] walk_persist [2];
  logic [1:0] walk_armed;
  logic [SLOT_W-1:0] walk_round_slot [2];
  logic [23:0] walk_window [2];
  logic [SLOTS-1:0] walk_vector [2];
  logic [SLOTS-1:0] walk_mask [2];
  logic [6:0] walk_lost [2];
  logic [1:0] walk_undeclared;
  logic [1:0] walk_discard;
  logic [NEWEST_W-1:0] walk_newest [2];

  assign walk_discard = walk_below | walk_beyond;

  // field views of the state words
  logic [31:0] state_snd_una [2];
  logic [REO_BASE_W-1:0] state_base [2];
  logic [3:0] state_mult [2];
  logic [4:0] state_persist [2];
  logic [SLOT_W-1:0] state_round_slot [2];
  logic [1:0] state_round_armed;
  logic [7:0] state_loss_count [2];

  for (genvar w = 0; w < 2; w++) begin : g_view
    assign state_snd_una[w] = walk_state[w][ST_SND_UNA_LSB +: 32];
    assign state_base[w] = walk_state[w][ST_REO_BASE_LSB +: REO_BASE_W];
    assign state_mult[w] = walk_state[w][ST_REO_MULT_LSB +: 4];
    assign state_persist[w] = walk_state[w][ST_REO_PERSIST_LSB +: 5];
    assign state_round_slot[w] = walk_state[w][ST_ROUND_SLOT_LSB +: SLOT_W];
    assign state_round_armed[w] = walk_state[w][ST_ROUND_ARMED];
    assign state_loss_count[w] = walk_state[w][ST_LOSS_COUNT_LSB +: 8];
  end

  // stage tokens of interest
  token_t t1;
  token_t t2;
  token_t t3;
  token_t t4;
  token_t t5;
  token_t tacc;
  token_t tp2a;
  token_t tp2b;
  token_t tcount;
  token_t tcommit;
  token_t tland;

  assign t1 = token[1];
  assign t2 = token[2];
  assign t3 = token[3];
  assign t4 = token[4];
  assign t5 = token[5];
  assign tacc = token[ST_P2A];
  assign tp2a = token[ST_P2A];
  assign tp2b = token[ST_P2B];
  assign tcount = token[ST_COUNT];
  assign tcommit = token[ST_COMMIT];
  assign tland = token[ST_LAND];

  logic walk_t1_first;
  logic walk_t2_first;
  logic walk_t3_pass1;
  logic walk_t4_end1;
  logic walk_t5_end1;
  logic walk_acc_pass1;
  logic walk_p2a;
  logic walk_p2b;
  logic walk_count_pass2;
  logic walk_commit;

  assign walk_t1_first = t1.valid && (t1.kind == KIND_WALK) && t1.first;
  assign walk_t2_first = t2.valid && (t2.kind == KIND_WALK) && t2.first;
  assign walk_t3_pass1 = t3.valid && (t3.kind == KIND_WALK) && !t3.pass2;
  assign walk_t4_end1 = t4.valid && (t4.kind == KIND_WALK) && !t4.pass2 && t4.last;
  assign walk_t5_end1 = t5.valid && (t5.kind == KIND_WALK) && !t5.pass2 && t5.last;
  assign walk_acc_pass1 = tacc.valid && (tacc.kind == KIND_WALK) && !tacc.pass2;
  assign walk_p2a = tp2a.valid && (tp2a.kind == KIND_WALK) && tp2a.pass2;
  assign walk_p2b = tp2b.valid && (tp2b.kind == KIND_WALK) && tp2b.pass2;
  assign walk_count_pass2 = tcount.valid && (tcount.kind == KIND_WALK) && tcount.pass2;
  assign walk_commit = tcommit.valid && (tcommit.kind == KIND_WALK) && tcommit.pass2 && tcommit.last;

  // commit values
  logic [6:0] commit_lost;
  logic [4:0] commit_persist;
  logic [3:0] commit_mult;
  logic [7:0] commit_loss_count;
  logic [31:0] commit_snd_una;
  logic commit_rack_valid;
  logic [STATE_W-1:0] commit_state;
  logic commit_w;

  assign commit_w = tcommit.wid;
  assign commit_lost = walk_lost[commit_w];
  assign commit_snd_una = walk_cum_ack[commit_w];
  assign commit_rack_valid = acc_valid[commit_w] && (walk_remaining[commit_w] != '0);
  assign commit_loss_count = state_loss_count[commit_w] + 8'(commit_lost);

  always_comb begin
    commit_persist = walk_persist[commit_w];
    commit_mult = walk_mult[commit_w];
    if ((commit_lost != '0) && (walk_persist[commit_w] != '0)) begin
      commit_persist = walk_persist[commit_w] - 5'd1;
      if (walk_persist[commit_w] == 5'd1) begin
        commit_mult = 4'd1;
      end
    end
  end

  always_comb begin
    commit_state = '0;
    commit_state[ST_SND_UNA_LSB +: 32] = commit_snd_una;
    commit_state[ST_RACK_TS_LSB +: TS_W] = acc_ts[commit_w];
    commit_state[ST_RACK_VALID] = commit_rack_valid;
    commit_state[ST_RACK_END_LSB +: 32] = acc_end[commit_w];
    commit_state[ST_REO_BASE_LSB +: REO_BASE_W] = state_base[commit_w];
    commit_state[ST_REO_MULT_LSB +: 4] = commit_mult;
    commit_state[ST_REO_PERSIST_LSB +: 5] = commit_persist;
    commit_state[ST_ROUND_SLOT_LSB +: SLOT_W] = walk_round_slot[commit_w];
    commit_state[ST_ROUND_ARMED] = walk_armed[commit_w];
    commit_state[ST_LOSS_COUNT_LSB +: 8] = commit_loss_count;
  end

  // Stage arithmetic is built once and serves the context named by the token at that stage.
  logic w2;
  logic w3;
  logic w4;
  logic w5;
  logic wc;
  logic [31:0] cum_difference;
  logic [31:0] una_difference;
  logic [23:0] window_same;
  logic [23:0] window_raised;
  logic [COUNT_W-1:0] retired_sum;
  logic beyond_now;
  logic [SLOTS-1:0] sacked_now_bits;
  logic [SLOT_W-1:0] head_now;
  logic [COUNT_W-1:0] remaining_now;
  logic [SLOT_W-1:0] round_distance;
  logic armed_now;
  logic dsack_apply;
  logic [3:0] mult_next;
  logic [4:0] persist_next;
  logic [23:0] window_next;
  logic armed_next;
  logic [SLOT_W-1:0] round_slot_next;
  logic [SLOTS-1:0] lost_bits;
  logic [6:0] lost_sum;

  assign w2 = t2.wid;
  assign w3 = t3.wid;
  assign w4 = t4.wid;
  assign w5 = t5.wid;
  assign wc = tcount.wid;

  // after the state read: below snd_una, advance, window
  assign cum_difference = walk_cum_ack[w2] - state_snd_una[w2];
  assign una_difference = state_snd_una[w2] - walk_cum_ack[w2];
  assign window_same = 24'(state_base[w2]) * 24'(state_mult[w2]);
  assign window_raised = (state_mult[w5] == 4'd15) ? walk_window_same[w5] : walk_window_same[w5] + 24'(state_base[w5]);

  // pass 1 results
  assign retired_sum = walk_retired[w3] + lane_count(lane_cumacked);
  assign beyond_now = (walk_count[w3] == '0) ? walk_advance[w3] : lane_before[walk_last_lane[w3]];
  assign sacked_now_bits = SLOTS'(lane_sacked_now) << group_base(t3.group);

  // end of the round, then DSACK
  assign head_now = walk_head[w4] + SLOT_W'(walk_retired[w4]);
  assign remaining_now = walk_count[w4] - walk_retired[w4];
  assign round_distance = state_round_slot[w4] - head_now;
  assign armed_now = state_round_armed[w4] && (COUNT_W'(round_distance) < remaining_now);

  assign dsack_apply = walk_dsack[w5] && !walk_armed_kept[w5];
  assign mult_next = !dsack_apply ? state_mult[w5] : (state_mult[w5] == 4'd15) ? 4'd15 : state_mult[w5] + 4'd1;
  assign persist_next = dsack_apply ? 5'd16 : state_persist[w5];
  assign window_next = dsack_apply ? window_raised : walk_window_same[w5];
  assign armed_next = (dsack_apply && (walk_remaining[w5] != '0)) || walk_armed_kept[w5];
  assign round_slot_next = (dsack_apply && (walk_remaining[w5] != '0)) ? walk_head[w5] + SLOT_W'(walk_count[w5]) - SLOT_W'(1)
                                                                       : state_round_slot[w5];

  // pass 2 results
  assign lost_bits = SLOTS'(lane_lose_declared) << group_base(tcount.group);
  assign lost_sum = walk_lost[wc] + lane_count(lane_lose_declared);

  for (genvar w = 0; w < 2; w++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_active[w] <= 1'b0;
        walk_reserved[w] <= 1'b0;
        walk_below[w] <= 1'b0;
        walk_beyond[w] <= 1'b0;
        walk_vector[w] <= '0;
        walk_mask[w] <= '0;
        walk_lost[w] <= '0;
        walk_undeclared[w] <= 1'b0;
        walk_retired[w] <= '0;
      end else begin
        // start
        if (start_walk && (next_wid == 1'(w))) begin
          context_active[w] <= 1'b1;
          walk_reserved[w] <= loss_entry_free;
          walk_below[w] <= 1'b0;
          walk_beyond[w] <= 1'b0;
          walk_vector[w] <= '0;
          walk_mask[w] <= '0;
          walk_lost[w] <= '0;
          walk_undeclared[w] <= 1'b0;
          walk_retired[w] <= '0;
        end

        if (walk_t2_first && (w2 == 1'(w))) begin
          walk_below[w] <= cum_difference[31];
        end

        if (walk_t3_pass1 && (w3 == 1'(w))) begin
          walk_retired[w] <= retired_sum;
          walk_vector[w] <= walk_vector[w] | sacked_now_bits;
          if (t3.last) begin
            walk_beyond[w] <= beyond_now;
          end
        end

        if (walk_count_pass2 && (wc == 1'(w))) begin
          walk_mask[w] <= walk_mask[w] | lost_bits;
          walk_lost[w] <= lost_sum;
          walk_undeclared[w] <= walk_undeclared[w] || (lane_lose_undeclared != '0);
        end

        if (walk_commit && (commit_w == 1'(w))) begin
          context_active[w] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start_walk && (next_wid == 1'(w))) begin
        walk_conn[w] <= op_conn;
        walk_head[w] <= op_head;
        walk_count[w] <= op_count;
        walk_offset[w] <= op_offset;
        walk_last_lane[w] <= LANE_W'(op_span - 7'd1);
        walk_rescan[w] <= op_rescan;
        walk_dsack[w] <= op_dsack && (op_sack_count != '0);
        walk_cum_ack[w] <= op_payload[SACK_CUM_LSB +: 32];
        walk_newest[w] <= op_newest;
      end

      // state read lands
      if (walk_t1_first && (t1.wid == 1'(w))) begin
        walk_state[w] <= state_read_data;
        acc_valid[w] <= state_read_data[ST_RACK_VALID];
        acc_ts[w] <= state_read_data[ST_RACK_TS_LSB +: TS_W];
        acc_end[w] <= state_read_data[ST_RACK_END_LSB +: 32];
        if (walk_rescan[w]) begin
          walk_cum_ack[w] <= state_read_data[ST_SND_UNA_LSB +: 32];
        end
      end

      // a stale RACK time counts as invalid
      if (walk_t2_first && (w2 == 1'(w)) && ts_stale(walk_newest[w], acc_ts[w])) begin
        acc_valid[w] <= 1'b0;
      end

      // once compared, the cumulative ACK register keeps the new snd_una
      if (walk_t2_first && (w2 == 1'(w))) begin
        walk_advance[w] <= una_difference[31];
        if (!una_difference[31]) begin
          walk_cum_ack[w] <= state_snd_una[w];
        end
        walk_window_same[w] <= window_same;
      end

      if (walk_t4_end1 && (w4 == 1'(w))) begin
        walk_remaining[w] <= remaining_now;
        walk_head_new[w] <= head_now;
        walk_armed_kept[w] <= armed_now;
      end

      if (walk_t5_end1 && (w5 == 1'(w))) begin
        walk_mult[w] <= mult_next;
        walk_persist[w] <= persist_next;
        walk_window[w] <= window_next;
        walk_armed[w] <= armed_next;
        walk_round_slot[w] <= round_slot_next;
      end

      // newest delivered record in RACK order
      if (walk_acc_pass1 && (tacc.wid == 1'(w)) && tree_valid) begin
        if (!acc_valid[w] || rack_newer(tree_ts, tree_end, acc_ts[w], acc_end[w])) begin
          acc_valid[w] <= 1'b1;
          acc_ts[w] <= tree_ts;
          acc_end[w] <= tree_end;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Pass 1 compare context. The lanes compare straight against the blocks in the operation
  // register, which is therefore held until the last pass 1 step of the walk has been
  // compared. A rescan compares against its own snd_una.

  logic [31:0] carry_end;

  assign op_hold = (issue_active && !issue_pass2)
                || (token[0].valid && (token[0].kind == KIND_WALK) && !token[0].pass2)
                || (token[1].valid && (token[1].kind == KIND_WALK) && !token[1].pass2);

  assign compare_cum_ack = op_rescan ? compare_snd_una : op_payload[SACK_CUM_LSB +: 32];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      compare_left[i] = op_payload[SACK_BLOCK_LSB + 64*i +: 32];
      compare_right[i] = op_payload[SACK_BLOCK_LSB + 64*i + 32 +: 32];
      compare_block_enable[i] = (op_sack_count > 3'(i)) && !((i == 0) && op_dsack);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_t1_first) begin
      compare_snd_una <= state_read_data[ST_SND_UNA_LSB +: 32];
    end
    carry_end <= lane_record_end[LANES-1];
  end

  assign compare_newest = walk_newest[t2.wid];

  assign lane_load = t1.valid;
  assign lane_carry_end = carry_end;

  logic [SLOT_W-1:0] t1_base;
  assign t1_base = group_base(t1.group);
  assign lane_bank_select = (LANES < BANKS) ? t1_base[3] : 1'b0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_compare_valid[l] = t2.valid && (t2.kind == KIND_WALK) && !t2.pass2 && t2.mask[l];
      lane_position_zero[l] = t2.zero[l];
    end
  end

  // ---------------------------------------------------------------------------------------
  // Pass 2

  logic [SLOT_W-1:0] p2a_base;
  logic signed [8:0] p2a_threshold;
  logic [LANES-1:0] position_open;

  assign p2a_base = group_base(tp2a.group);
  assign lane_rack_ts = acc_ts[tp2a.wid];
  assign lane_newest = walk_newest[tp2a.wid];
  assign p2a_threshold = 9'(walk_retired[tp2a.wid]) + 9'(walk_offset[tp2a.wid]) - 9'(tp2a.step) * 9'(LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_vector_bits[l] = walk_vector[tp2a.wid][p2a_base + SLOT_W'(l)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_open <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        position_open[l] <= walk_p2a && tp2a.mask[l] && ($signed({1'b0, 8'(l)}) >= p2a_threshold);
      end
    end
  end

  assign lane_position_open = position_open;
  assign lane_rack_valid = acc_valid[tp2b.wid];
  assign lane_reorder_window = walk_window[tp2b.wid];
  assign lane_declare = walk_reserved[tp2b.wid] && !walk_discard[tp2b.wid];
  assign lane_allow_write = walk_p2b && !walk_discard[tp2b.wid];

  logic [SLOT_W-1:0] p2b_base;
  assign p2b_base = group_base(tp2b.group);

  always_ff @(posedge clk) begin
    walk_write_address <= {tp2b.conn, p2b_base[5:4]};
    walk_write_half <= p2b_base[3];
  end

  // banks that a walk or rewrite writes in the next cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_reserved[b] = tp2b.valid && (tp2b.kind != KIND_CONFIG) && tp2b.mask[b % LANES];
      if (LANES < BANKS) begin
        bank_reserved[b] = bank_reserved[b] && (p2b_base[3] == b[3]);
      end
    end
  end

  assign shared_port_busy = tp2b.valid && (tp2b.kind == KIND_REWRITE);

  // ---------------------------------------------------------------------------------------
  // Single-operation context: rewrite and configuration access

  logic [LCONN_W-1:0] single_conn;
  logic [SLOT_W-1:0] single_slot;
  logic [REC_W-1:0] single_record;
  logic [1:0] single_reg;
  logic single_write;
  logic [31:0] single_wdata;
  logic single_outstanding;
  logic single_match;
  logic [31:0] single_rdata;
  logic single_commit;
  logic rewrite_commit;
  logic config_commit;

  assign single_commit = tcommit.valid && (tcommit.kind != KIND_WALK);
  assign rewrite_commit = single_commit && (tcommit.kind == KIND_REWRITE);
  assign config_commit = single_commit && (tcommit.kind == KIND_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_active <= 1'b0;
      single_match <= 1'b0;
      single_outstanding <= 1'b0;
    end else begin
      if (start_single) begin
        single_active <= 1'b1;
        single_outstanding <= op_outstanding;
        single_match <= 1'b0;
      end else if (single_commit) begin
        single_active <= 1'b0;
      end
      if (t2.valid && (t2.kind == KIND_REWRITE)) begin
        single_match <= lane_record_end[single_slot[LANE_W-1:0]] == single_record[REC_END_LSB +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_single) begin
      single_conn <= op_conn;
      single_slot <= op_slot;
      single_record <= op_payload[LCONN_W +: REC_W];
      single_reg <= op_reg;
      single_write <= op_write;
      single_wdata <= op_payload[LCONN_W +: 32];
    end
    if (t1.valid && (t1.kind == KIND_CONFIG)) begin
      single_rdata <= '0;
      if (ring_open[single_conn] && !single_write) begin
        case (single_reg)
          2'd1: single_rdata <= {3'b0, state_read_data[ST_REO_PERSIST_LSB +: 5], state_read_data[ST_REO_MULT_LSB +: 4],
                                 state_read_data[ST_REO_BASE_LSB +: REO_BASE_W]};
          2'd2: single_rdata <= state_read_data[ST_SND_UNA_LSB +: 32];
          2'd3: single_rdata <= {state_read_data[ST_RACK_VALID], state_read_data[ST_ROUND_ARMED], 22'b0,
                                 state_read_data[ST_LOSS_COUNT_LSB +: 8]};
          default: single_rdata <= '0;
        endcase
      end
    end
  end

  // rewrite write-back, in the write slot of its own token
  assign rewrite_write = tp2b.valid && (tp2b.kind == KIND_REWRITE) && single_outstanding && single_match;
  assign rewrite_bank = single_slot[3:0];
  assign rewrite_address = {single_conn, single_slot[5:4]};
  assign rewrite_record = single_record;

  // ---------------------------------------------------------------------------------------
  // Commit

  logic [STATE_W-1:0] open_state;

  always_comb begin
    open_state = '0;
    open_state[ST_SND_UNA_LSB +: 32] = single_wdata;
    open_state[ST_REO_MULT_LSB +: 4] = 4'd1;
  end

  always_comb begin
    retire_valid = walk_commit && !walk_discard[commit_w];
    retire_conn = walk_conn[commit_w];
    retire_head = walk_head_new[commit_w];
    retire_count = walk_retired[commit_w];

    pending_set = walk_commit && walk_undeclared[commit_w];
    pending_set_conn = walk_conn[commit_w];

    loss_reserve = start_walk && loss_entry_free;
    loss_push = walk_commit && walk_reserved[commit_w] && (commit_lost != '0);
    loss_release = walk_commit && walk_reserved[commit_w] && (commit_lost == '0);
    loss_report = '0;
    loss_report[SLOSS_CONN_LSB +: LCONN_W] = walk_conn[commit_w];
    loss_report[SLOSS_HEAD_LSB +: SLOT_W] = walk_head_new[commit_w];
    loss_report[SLOSS_MASK_LSB +: SLOTS] = walk_mask[commit_w];
    loss_report[SLOSS_COUNT_LSB +: 7] = commit_lost;

    open_valid = config_commit && single_write && (single_reg == 2'd2);
    close_valid = config_commit && single_write && (single_reg == 2'd0);
    config_conn = single_conn;

    malformed = (walk_commit && walk_discard[commit_w]) || (rewrite_commit && !(single_outstanding && single_match));
  end

  // state write, straight from the commit stage
  always_comb begin
    state_write_enable = (walk_commit && !walk_discard[commit_w])
                      || (config_commit && single_write && (single_reg == 2'd2))
                      || (config_commit && single_write && (single_reg == 2'd1) && ring_open[single_conn]);
    state_write_address = walk_commit ? walk_conn[commit_w] : single_conn;
    state_write_mask = '1;
    if (walk_commit) begin
      state_write_data = commit_state;
    end else if (single_reg == 2'd1) begin
      state_write_data = '0;
      state_write_data[ST_REO_BASE_LSB +: REO_BASE_W] = single_wdata[REO_BASE_W-1:0];
      state_write_mask = BASE_MASK;
    end else begin
      state_write_data = open_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_done <= 1'b0;
    end else begin
      config_done <= config_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (config_commit) begin
      if (single_write) begin
        config_rdata <= '0;
      end else if (single_reg == 2'd0) begin
        config_rdata <= {ring_open[single_conn], 8'b0, ring_count[single_conn], 10'b0, ring_head[single_conn]};
      end else begin
        config_rdata <= single_rdata;
      end
    end
  end

  assign land_valid = tland.valid && tland.last && (tland.pass2 || (tland.kind != KIND_WALK));
  assign land_conn = tland.conn;

  // ---------------------------------------------------------------------------------------
  // Activity

  always_comb begin
    lanes_active = 1'b0;
    for (int s = 1; s <= ST_P2B; s++) begin
      lanes_active = lanes_active || token[s].valid;
    end
  end

  always_comb begin
    busy = issue_active || (context_active != '0) || single_active || config_done;
    for (int s = 0; s <= ST_LAND; s++) begin
      busy = busy || token[s].valid;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Checks

  // Checks start once a reset has been seen, because until then the state and
  // the registered reset may hold their power-up values. The flag serves the
  // checks alone and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(state_read_enable && state_write_enable && (state_read_address == state_write_address)))
        else $error("state read and write of connection %0d in one cycle", state_read_address);
      assert (!(start_walk && context_active[next_wid])) else $error("walk started on a context in use");
    end
  end

endmodule
