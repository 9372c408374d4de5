// RACK slice: SACK scoreboard and loss detection for 32 local connections.
// ACKs and appends arrive through port registers into their queues. The sequencer picks one
// operation at a time per connection, and the walk control streams its record reads through
// LANES compare lanes and the max tree. Loss reports leave through a reserved queue entry.
module rack_slice
  import rack_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  copy_clear_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  wake,

  input  logic                  ack_valid,
  input  logic [SACK_W-1:0]     ack_desc,
  output logic                  ack_credit,

  input  logic                  app_valid,
  input  logic [LCONN_W-1:0]    app_conn,
  input  logic                  app_kind,
  input  logic [SLOT_W-1:0]     app_slot,
  input  logic [REC_W-1:0]      app_record,
  output logic                  app_credit,

  output logic                  loss_valid,
  output logic [SLOSS_W-1:0]    loss_report,
  input  logic                  loss_credit,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic                  cfg_slice_reg,
  input  logic [LCONN_W-1:0]    cfg_conn,
  input  logic [1:0]            cfg_reg,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_resp_valid,
  output logic [31:0]           cfg_rdata
);

  localparam int LANE_W = $clog2(LANES);
  localparam int BANKS_PER_LANE = BANKS / LANES;

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0;

  // ---------------------------------------------------------------------------------------
  // Reset port register

  // The reset is registered at the edge like every other input, so the fan-out tree starts
  // inside the slice. These two registers are the slice's reset copy of the top's core copy,
  // two deep so that the release of the clear below settles before it reaches the logic. Only
  // copy_clear_n, low while the PLL is out of lock and the clock stopped, clears it between
  // edges. The rst_n pin reaches its data input alone, because a clear from rst_n would carry
  // every core reset to the slice's data inputs on a path that timing analysis leaves out.
  logic rst_n_q;

  rack_reset_copy #(
    .STAGES(2)
  ) u_reset_copy (
    .clk(clk),
    .clear_n(copy_clear_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_copy(rst_n_q)
  );

  // ---------------------------------------------------------------------------------------
  // Root clock gate

  logic root_clk;
  logic root_enable;
  logic wake_q;
  logic loss_credit_q;
  logic ports_busy;
  logic ack_queue_busy;
  logic append_queue_busy;
  logic append_busy;
  logic op_valid;
  logic walk_busy;
  logic loss_busy;
  logic config_busy;
  logic config_request;
  logic rescan_waiting;

  // A rescan-pending bit keeps the clock running: the walk that sets it may commit after the
  // report queue has drained, and no later transfer need come to wake the slice.
  assign root_enable = !rst_n_q || wake_q || loss_credit_q || ports_busy || ack_queue_busy || append_queue_busy
                    || append_busy || op_valid || walk_busy || loss_busy || config_busy || config_request
                    || rescan_waiting;

  rack_clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(test_mode),
    .gated_clk(root_clk)
  );

  // ---------------------------------------------------------------------------------------
  // Ports

  logic ack_valid_q;
  logic [SACK_W-1:0] ack_desc_q;
  logic app_valid_q;
  logic [LCONN_W-1:0] app_conn_q;
  logic app_kind_q;
  logic [SLOT_W-1:0] app_slot_q;
  logic [REC_W-1:0] app_record_q;
  logic cfg_valid_q;
  logic cfg_write_q;
  logic cfg_slice_reg_q;
  logic [LCONN_W-1:0] cfg_conn_q;
  logic [1:0] cfg_reg_q;
  logic [31:0] cfg_wdata_q;
  logic ack_credit_d;
  logic app_credit_d;
  logic loss_valid_d;
  logic [SLOSS_W-1:0] loss_report_d;
  logic cfg_resp_valid_d;
  logic [31:0] cfg_rdata_d;

  rack_slice_ports u_ports (
    .clk(root_clk),
    .free_clk(clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .wake(wake),
    .ack_valid(ack_valid),
    .ack_desc(ack_desc),
    .ack_credit(ack_credit),
    .app_valid(app_valid),
    .app_conn(app_conn),
    .app_kind(app_kind),
    .app_slot(app_slot),
    .app_record(app_record),
    .app_credit(app_credit),
    .loss_valid(loss_valid),
    .loss_report(loss_report),
    .loss_credit(loss_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_slice_reg(cfg_slice_reg),
    .cfg_conn(cfg_conn),
    .cfg_reg(cfg_reg),
    .cfg_wdata(cfg_wdata),
    .cfg_resp_valid(cfg_resp_valid),
    .cfg_rdata(cfg_rdata),
    .wake_q(wake_q),
    .loss_credit_q(loss_credit_q),
    .ack_valid_q(ack_valid_q),
    .ack_desc_q(ack_desc_q),
    .app_valid_q(app_valid_q),
    .app_conn_q(app_conn_q),
    .app_kind_q(app_kind_q),
    .app_slot_q(app_slot_q),
    .app_record_q(app_record_q),
    .cfg_valid_q(cfg_valid_q),
    .cfg_write_q(cfg_write_q),
    .cfg_slice_reg_q(cfg_slice_reg_q),
    .cfg_conn_q(cfg_conn_q),
    .cfg_reg_q(cfg_reg_q),
    .cfg_wdata_q(cfg_wdata_q),
    .ack_credit_d(ack_credit_d),
    .app_credit_d(app_credit_d),
    .loss_valid_d(loss_valid_d),
    .loss_report_d(loss_report_d),
    .cfg_resp_valid_d(cfg_resp_valid_d),
    .cfg_rdata_d(cfg_rdata_d),
    .outputs_busy(ports_busy)
  );

  // ---------------------------------------------------------------------------------------
  // Queues

  logic [LOCAL_CONNS-1:0] conn_busy;
  logic ack_offer_valid;
  logic [SACK_W-1:0] ack_offer_desc;
  logic ack_taken;
  logic [LOCAL_CONNS-1:0] ack_queued_conns;

  rack_ack_queue u_ack_queue (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .push_valid(ack_valid_q),
    .push_desc(ack_desc_q),
    .conn_busy(conn_busy),
    .offer_valid(ack_offer_valid),
    .offer_desc(ack_offer_desc),
    .offer_taken(ack_taken),
    .queued_conns(ack_queued_conns),
    .credit(ack_credit_d),
    .not_empty(ack_queue_busy)
  );

  logic app_head_valid;
  logic [LCONN_W-1:0] app_head_conn;
  logic app_head_kind;
  logic [SLOT_W-1:0] app_head_slot;
  logic [REC_W-1:0] app_head_record;
  logic app_pop;

  rack_append_queue u_append_queue (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .push_valid(app_valid_q),
    .push_conn(app_conn_q),
    .push_kind(app_kind_q),
    .push_slot(app_slot_q),
    .push_record(app_record_q),
    .head_valid(app_head_valid),
    .head_conn(app_head_conn),
    .head_kind(app_head_kind),
    .head_slot(app_head_slot),
    .head_record(app_head_record),
    .pop(app_pop),
    .credit(app_credit_d),
    .not_empty(append_queue_busy)
  );

  // ---------------------------------------------------------------------------------------
  // Ring pointers

  logic [SLOT_W-1:0] ring_head [LOCAL_CONNS];
  logic [COUNT_W-1:0] ring_count [LOCAL_CONNS];
  logic [LOCAL_CONNS-1:0] ring_open;
  logic [LOCAL_CONNS-1:0] ring_pending;

  assign rescan_waiting = (ring_pending != '0);

  logic append_write;
  logic [3:0] append_bank;
  logic [BANK_ADDR_W-1:0] append_address;
  logic [LCONN_W-1:0] append_conn;
  logic [REC_W-1:0] append_record;
  logic retire_valid;
  logic [LCONN_W-1:0] retire_conn;
  logic [SLOT_W-1:0] retire_head;
  logic [COUNT_W-1:0] retire_count;
  logic open_valid;
  logic close_valid;
  logic [LCONN_W-1:0] config_conn;
  logic pending_set;
  logic [LCONN_W-1:0] pending_set_conn;
  logic pending_clear;
  logic [LCONN_W-1:0] pending_clear_conn;

  rack_ring_pointers u_ring_pointers (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .append_valid(append_write),
    .append_conn(append_conn),
    .retire_valid(retire_valid),
    .retire_conn(retire_conn),
    .retire_head(retire_head),
    .retire_count(retire_count),
    .open_valid(open_valid),
    .close_valid(close_valid),
    .config_conn(config_conn),
    .pending_set(pending_set),
    .pending_set_conn(pending_set_conn),
    .pending_clear(pending_clear),
    .pending_clear_conn(pending_clear_conn),
    .head(ring_head),
    .count(ring_count),
    .open(ring_open),
    .pending(ring_pending)
  );

  // ---------------------------------------------------------------------------------------
  // Append unit

  logic config_active;
  logic [LCONN_W-1:0] config_active_conn;
  logic rewrite_offer;
  logic rewrite_taken;
  logic [BANKS-1:0] bank_reserved;
  logic shared_port_busy;
  logic append_malformed;
  logic append_holding;

  rack_append_unit u_append_unit (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .head_valid(app_head_valid),
    .head_conn(app_head_conn),
    .head_kind(app_head_kind),
    .head_record(app_head_record),
    .pop(app_pop),
    .ring_head(ring_head),
    .ring_count(ring_count),
    .ring_open(ring_open),
    .ack_port_valid(ack_valid_q),
    .ack_port_conn(ack_desc_q[SACK_CONN_LSB +: LCONN_W]),
    .ack_queued_conns(ack_queued_conns),
    .conn_busy(conn_busy),
    .config_active(config_active),
    .config_conn(config_active_conn),
    .rewrite_offer(rewrite_offer),
    .rewrite_taken(rewrite_taken),
    .bank_reserved(bank_reserved),
    .shared_port_busy(shared_port_busy),
    .write_valid(append_write),
    .write_bank(append_bank),
    .write_address(append_address),
    .write_conn(append_conn),
    .write_record(append_record),
    .malformed(append_malformed),
    .write_pending(append_holding),
    .busy(append_busy)
  );

  // ---------------------------------------------------------------------------------------
  // Sequencer

  logic [1:0] op_kind;
  logic op_rescan;
  logic [LCONN_W-1:0] op_conn;
  logic [SACK_W-1:LCONN_W] op_payload;
  logic op_issue;
  logic op_hold;
  logic land_valid;
  logic [LCONN_W-1:0] land_conn;
  logic loss_entry_free;
  logic config_taken;
  logic ack_dropped;
  logic [NEWEST_W-1:0] op_newest;

  rack_sequencer u_sequencer (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .ack_offer_valid(ack_offer_valid),
    .ack_offer_desc(ack_offer_desc),
    .ack_taken(ack_taken),
    .rewrite_offer(rewrite_offer),
    .rewrite_conn(app_head_conn),
    .rewrite_slot(app_head_slot),
    .rewrite_record(app_head_record),
    .rewrite_taken(rewrite_taken),
    .config_request(config_request),
    .config_conn(cfg_conn_q),
    .config_reg(cfg_reg_q),
    .config_write(cfg_write_q),
    .config_wdata(cfg_wdata_q),
    .config_taken(config_taken),
    .ring_open(ring_open),
    .ring_pending(ring_pending),
    .loss_entry_free(loss_entry_free),
    .append_holding(append_holding),
    .append_conn(append_conn),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_rescan(op_rescan),
    .op_conn(op_conn),
    .op_payload(op_payload),
    .op_issue(op_issue),
    .op_hold(op_hold),
    .land_valid(land_valid),
    .land_conn(land_conn),
    .conn_busy(conn_busy),
    .config_active(config_active),
    .config_active_conn(config_active_conn),
    .pending_clear(pending_clear),
    .pending_clear_conn(pending_clear_conn),
    .ack_dropped(ack_dropped)
  );

  // ---------------------------------------------------------------------------------------
  // Walk control

  logic loss_reserve;
  logic loss_release;
  logic loss_push;
  logic [SLOSS_W-1:0] loss_push_report;
  logic config_done;
  logic [31:0] config_rdata;
  logic walk_malformed;
  logic [BANK_ADDR_W-1:0] bank_read_address;
  logic [BANKS-1:0] bank_read_enable;
  logic [REC_W-1:0] bank_read_data [BANKS];
  logic [BANK_ADDR_W-1:0] walk_write_address;
  logic walk_write_half;
  logic rewrite_write;
  logic [3:0] rewrite_bank;
  logic [BANK_ADDR_W-1:0] rewrite_address;
  logic [REC_W-1:0] rewrite_record;
  logic state_read_enable;
  logic [LCONN_W-1:0] state_read_address;
  logic [STATE_W-1:0] state_read_data;
  logic state_write_enable;
  logic [LCONN_W-1:0] state_write_address;
  logic [STATE_W-1:0] state_write_data;
  logic [STATE_W-1:0] state_write_mask;
  logic lane_load;
  logic lane_bank_select;
  logic [LANES-1:0] lane_compare_valid;
  logic [LANES-1:0] lane_position_zero;
  logic [31:0] lane_carry_end;
  logic [31:0] compare_snd_una;
  logic [31:0] compare_cum_ack;
  logic [3:0] compare_block_enable;
  logic [31:0] compare_left [4];
  logic [31:0] compare_right [4];
  logic [NEWEST_W-1:0] compare_newest;
  logic [31:0] lane_record_end [LANES];
  logic [LANES-1:0] lane_cumacked;
  logic [LANES-1:0] lane_before;
  logic [LANES-1:0] lane_sacked_now;
  logic [LANES-1:0] lane_candidate;
  logic [TS_W-1:0] lane_ts [LANES];
  logic [31:0] lane_end [LANES];
  logic tree_valid;
  logic [TS_W-1:0] tree_ts;
  logic [31:0] tree_end;
  logic [TS_W-1:0] lane_rack_ts;
  logic [NEWEST_W-1:0] lane_newest;
  logic [LANES-1:0] lane_vector_bits;
  logic lane_rack_valid;
  logic [23:0] lane_reorder_window;
  logic [LANES-1:0] lane_position_open;
  logic lane_declare;
  logic lane_allow_write;
  logic [LANES-1:0] lane_write_enable;
  logic [LANES-1:0] lane_write_sacked;
  logic [LANES-1:0] lane_write_lost;
  logic [LANES-1:0] lane_lose_declared;
  logic [LANES-1:0] lane_lose_undeclared;
  logic lanes_active;

  rack_walk_control #(
    .LANES(LANES)
  ) u_walk_control (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_rescan(op_rescan),
    .op_conn(op_conn),
    .op_payload(op_payload),
    .op_issue(op_issue),
    .op_hold(op_hold),
    .op_newest(op_newest),
    .ring_head(ring_head),
    .ring_count(ring_count),
    .ring_open(ring_open),
    .retire_valid(retire_valid),
    .retire_conn(retire_conn),
    .retire_head(retire_head),
    .retire_count(retire_count),
    .open_valid(open_valid),
    .close_valid(close_valid),
    .config_conn(config_conn),
    .pending_set(pending_set),
    .pending_set_conn(pending_set_conn),
    .loss_entry_free(loss_entry_free),
    .loss_reserve(loss_reserve),
    .loss_release(loss_release),
    .loss_push(loss_push),
    .loss_report(loss_push_report),
    .land_valid(land_valid),
    .land_conn(land_conn),
    .config_done(config_done),
    .config_rdata(config_rdata),
    .malformed(walk_malformed),
    .bank_read_address(bank_read_address),
    .bank_read_enable(bank_read_enable),
    .walk_write_address(walk_write_address),
    .walk_write_half(walk_write_half),
    .bank_reserved(bank_reserved),
    .shared_port_busy(shared_port_busy),
    .rewrite_write(rewrite_write),
    .rewrite_bank(rewrite_bank),
    .rewrite_address(rewrite_address),
    .rewrite_record(rewrite_record),
    .state_read_enable(state_read_enable),
    .state_read_address(state_read_address),
    .state_read_data(state_read_data),
    .state_write_enable(state_write_enable),
    .state_write_address(state_write_address),
    .state_write_data(state_write_data),
    .state_write_mask(state_write_mask),
    .lane_load(lane_load),
    .lane_bank_select(lane_bank_select),
    .lane_compare_valid(lane_compare_valid),
    .lane_position_zero(lane_position_zero),
    .lane_carry_end(lane_carry_end),
    .compare_snd_una(compare_snd_una),
    .compare_cum_ack(compare_cum_ack),
    .compare_block_enable(compare_block_enable),
    .compare_left(compare_left),
    .compare_right(compare_right),
    .compare_newest(compare_newest),
    .lane_record_end(lane_record_end),
    .lane_cumacked(lane_cumacked),
    .lane_before(lane_before),
    .lane_sacked_now(lane_sacked_now),
    .tree_valid(tree_valid),
    .tree_ts(tree_ts),
    .tree_end(tree_end),
    .lane_rack_ts(lane_rack_ts),
    .lane_newest(lane_newest),
    .lane_vector_bits(lane_vector_bits),
    .lane_rack_valid(lane_rack_valid),
    .lane_reorder_window(lane_reorder_window),
    .lane_position_open(lane_position_open),
    .lane_declare(lane_declare),
    .lane_allow_write(lane_allow_write),
    .lane_lose_declared(lane_lose_declared),
    .lane_lose_undeclared(lane_lose_undeclared),
    .lanes_active(lanes_active),
    .busy(walk_busy)
  );

  // ---------------------------------------------------------------------------------------
  // State macros

  for (genvar m = 0; m < 3; m++) begin : g_state
    rack_state_ram u_state (
      .clk(root_clk),
      .read_enable(state_read_enable),
      .read_address(state_read_address),
      .read_data(state_read_data[46*m +: 46]),
      .write_enable(state_write_enable),
      .write_address(state_write_address),
      .write_data(state_write_data[46*m +: 46]),
      .write_mask(state_write_mask[46*m +: 46])
    );
  end

  // ---------------------------------------------------------------------------------------
  // Record banks

  logic shared_valid;
  logic [3:0] shared_bank;
  logic [BANK_ADDR_W-1:0] shared_address;
  logic [REC_W-1:0] shared_record;

  assign shared_valid = append_write || rewrite_write;
  assign shared_bank = rewrite_write ? rewrite_bank : append_bank;
  assign shared_address = rewrite_write ? rewrite_address : append_address;
  assign shared_record = rewrite_write ? rewrite_record : append_record;

  // Newest send time, written with the record on the shared path. The path never carries a
  // dropped append or a rewrite that was not applied.
  rack_newest_time u_newest_time (
    .clk(root_clk),
    .append_valid(append_write),
    .append_conn(append_conn),
    .rewrite_taken(rewrite_taken),
    .rewrite_taken_conn(app_head_conn),
    .rewrite_valid(rewrite_write),
    .rewrite_conn(rewrite_address[BANK_ADDR_W-1:2]),
    .write_time(shared_record[REC_TS_LSB +: TS_W]),
    .read_conn(op_conn),
    .read_time(op_newest)
  );

  rack_record_array #(
    .LANES(LANES)
  ) u_records (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .read_address(bank_read_address),
    .read_enable(bank_read_enable),
    .read_data(bank_read_data),
    .walk_write(lane_write_enable),
    .walk_sacked(lane_write_sacked),
    .walk_lost(lane_write_lost),
    .walk_address(walk_write_address),
    .walk_half(walk_write_half),
    .shared_valid(shared_valid),
    .shared_bank(shared_bank),
    .shared_address(shared_address),
    .shared_record(shared_record),
    .shared_rewrite(rewrite_write)
  );

  // ---------------------------------------------------------------------------------------
  // Compare lanes and max tree

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [REC_W-1:0] lane_banks [BANKS_PER_LANE];
    logic [31:0] predecessor;

    for (genvar h = 0; h < BANKS_PER_LANE; h++) begin : g_bank
      assign lane_banks[h] = bank_read_data[l + h*LANES];
    end

    if (l == 0) begin : g_first
      assign predecessor = lane_carry_end;
    end else begin : g_next
      assign predecessor = lane_record_end[l-1];
    end

    rack_compare_lane #(
      .LANES(LANES),
      .TREE_DEPTH(LANE_W)
    ) u_lane (
      .clk(root_clk),
      .rst_n(rst_n_q),
      .test_mode(test_mode),
      .active(lanes_active),
      .bank_data(lane_banks),
      .bank_select(lane_bank_select),
      .load(lane_load),
      .compare_valid(lane_compare_valid[l]),
      .position_zero(lane_position_zero[l]),
      .predecessor_end(predecessor),
      .snd_una(compare_snd_una),
      .cum_ack(compare_cum_ack),
      .block_enable(compare_block_enable),
      .block_left(compare_left),
      .block_right(compare_right),
      .compare_newest(compare_newest),
      .record_end(lane_record_end[l]),
      .result_cumacked(lane_cumacked[l]),
      .result_before(lane_before[l]),
      .result_sacked_now(lane_sacked_now[l]),
      .result_candidate(lane_candidate[l]),
      .result_ts(lane_ts[l]),
      .result_end(lane_end[l]),
      .rack_ts(lane_rack_ts),
      .newest(lane_newest),
      .vector_bit(lane_vector_bits[l]),
      .rack_valid(lane_rack_valid),
      .reorder_window(lane_reorder_window),
      .position_open(lane_position_open[l]),
      .declare(lane_declare),
      .allow_write(lane_allow_write),
      .write_enable(lane_write_enable[l]),
      .write_sacked(lane_write_sacked[l]),
      .write_lost(lane_write_lost[l]),
      .lose_declared(lane_lose_declared[l]),
      .lose_undeclared(lane_lose_undeclared[l])
    );
  end

  rack_max_tree #(
    .LANES(LANES)
  ) u_max_tree (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .active(lanes_active),
    .in_valid(lane_candidate),
    .in_ts(lane_ts),
    .in_end(lane_end),
    .out_valid(tree_valid),
    .out_ts(tree_ts),
    .out_end(tree_end)
  );

  // ---------------------------------------------------------------------------------------
  // Loss reports and configuration

  rack_loss_queue u_loss_queue (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .test_mode(test_mode),
    .reserve(loss_reserve),
    .entry_free(loss_entry_free),
    .release_entry(loss_release),
    .push(loss_push),
    .push_report(loss_push_report),
    .credit_return(loss_credit_q),
    .send_valid(loss_valid_d),
    .send_report(loss_report_d),
    .busy(loss_busy)
  );

  rack_config_unit u_config_unit (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .request_valid(cfg_valid_q),
    .request_write(cfg_write_q),
    .request_slice_reg(cfg_slice_reg_q),
    .connection_request(config_request),
    .connection_taken(config_taken),
    .connection_done(config_done),
    .connection_rdata(config_rdata),
    .malformed_events({append_malformed, walk_malformed, ack_dropped}),
    .response_valid(cfg_resp_valid_d),
    .response_rdata(cfg_rdata_d),
    .busy(config_busy)
  );

endmodule
