// Operation selection of the sequencer.
// Each cycle with the operation register free, one operation is chosen in this order:
// configuration access, retransmit rewrite, rescan, then the oldest eligible ACK. Only a
// connection with no operation in flight can be chosen, and its busy bit stays set until
// the walk control reports that the operation's last write has landed.
module rack_sequencer
  import rack_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // ACK queue
  input  logic                    ack_offer_valid,
  input  logic [SACK_W-1:0]       ack_offer_desc,
  output logic                    ack_taken,

  // rewrite at the append queue head
  input  logic                    rewrite_offer,
  input  logic [LCONN_W-1:0]      rewrite_conn,
  input  logic [SLOT_W-1:0]       rewrite_slot,
  input  logic [REC_W-1:0]        rewrite_record,
  output logic                    rewrite_taken,

  // configuration request
  input  logic                    config_request,
  input  logic [LCONN_W-1:0]      config_conn,
  input  logic [1:0]              config_reg,
  input  logic                    config_write,
  input  logic [31:0]             config_wdata,
  output logic                    config_taken,

  // connection flags
  input  logic [LOCAL_CONNS-1:0]  ring_open,
  input  logic [LOCAL_CONNS-1:0]  ring_pending,
  input  logic                    loss_entry_free,
  input  logic                    append_holding,
  input  logic [LCONN_W-1:0]      append_conn,

  // operation register
  output logic                    op_valid,
  output logic [1:0]              op_kind,
  output logic                    op_rescan,
  output logic [LCONN_W-1:0]      op_conn,
  output logic [SACK_W-1:LCONN_W] op_payload,
  input  logic                    op_issue,
  input  logic                    op_hold,

  // landing of an operation's last write
  input  logic                    land_valid,
  input  logic [LCONN_W-1:0]      land_conn,

  output logic [LOCAL_CONNS-1:0]  conn_busy,
  output logic                    config_active,
  output logic [LCONN_W-1:0]      config_active_conn,
  output logic                    pending_clear,
  output logic [LCONN_W-1:0]      pending_clear_conn,
  output logic                    ack_dropped
);

  localparam logic [1:0] KIND_WALK = 2'd0;
  localparam logic [1:0] KIND_REWRITE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  logic config_ok;
  logic rewrite_ok;
  logic rescan_ok;
  logic [LOCAL_CONNS-1:0] rescan_candidates;
  logic [LCONN_W-1:0] rescan_conn;
  logic [LCONN_W-1:0] ack_conn;
  logic select;
  logic [1:0] select_kind;
  logic select_rescan;
  logic [LCONN_W-1:0] select_conn;
  logic [SACK_W-1:LCONN_W] select_payload;

  assign ack_conn = ack_offer_desc[SACK_CONN_LSB +: LCONN_W];
  assign config_ok = config_request && !conn_busy[config_conn] && !(append_holding && (append_conn == config_conn));
  assign rewrite_ok = rewrite_offer && !conn_busy[rewrite_conn];
  assign rescan_candidates = ring_pending & ring_open & ~conn_busy;
  assign rescan_ok = (rescan_candidates != '0) && loss_entry_free;

  always_comb begin
    rescan_conn = '0;
    for (int c = LOCAL_CONNS - 1; c >= 0; c--) begin
      if (rescan_candidates[c]) begin
        rescan_conn = LCONN_W'(c);
      end
    end
  end

  // priority: configuration, rewrite, rescan, ACK
  always_comb begin
    select = 1'b0;
    select_kind = KIND_WALK;
    select_rescan = 1'b0;
    select_conn = ack_conn;
    select_payload = ack_offer_desc[SACK_W-1:LCONN_W];
    config_taken = 1'b0;
    rewrite_taken = 1'b0;
    ack_taken = 1'b0;
    ack_dropped = 1'b0;
    pending_clear = 1'b0;
    if (!op_valid && !op_hold) begin
      if (config_ok) begin
        select = 1'b1;
        select_kind = KIND_CONFIG;
        select_conn = config_conn;
        select_payload = '0;
        select_payload[LCONN_W +: 35] = {config_write, config_reg, config_wdata};
        config_taken = 1'b1;
      end else if (rewrite_ok) begin
        select = 1'b1;
        select_kind = KIND_REWRITE;
        select_conn = rewrite_conn;
        select_payload = '0;
        select_payload[LCONN_W +: SLOT_W + REC_W] = {rewrite_slot, rewrite_record};
        rewrite_taken = 1'b1;
      end else if (rescan_ok) begin
        select = 1'b1;
        select_rescan = 1'b1;
        select_conn = rescan_conn;
        select_payload = '0;
        pending_clear = 1'b1;
      end else if (ack_offer_valid) begin
        ack_taken = 1'b1;
        if (ring_open[ack_conn]) begin
          select = 1'b1;
        end else begin
          ack_dropped = 1'b1;
        end
      end
    end
  end

  assign pending_clear_conn = rescan_conn;

  // operation register; the walk control holds it while a walk still compares against it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (select) begin
      op_valid <= 1'b1;
    end else if (op_issue) begin
      op_valid <= 1'b0;
    end
  end

  logic op_clk;

  rack_clock_gate u_op_gate (
    .clk(clk),
    .enable(select),
    .test_enable(test_mode),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind <= select_kind;
    op_rescan <= select_rescan;
    op_conn <= select_conn;
    op_payload <= select_payload;
  end

  // connection interlock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_busy <= '0;
      config_active <= 1'b0;
      config_active_conn <= '0;
    end else begin
      for (int c = 0; c < LOCAL_CONNS; c++) begin
        if (select && (select_conn == LCONN_W'(c))) begin
          conn_busy[c] <= 1'b1;
        end else if (land_valid && (land_conn == LCONN_W'(c))) begin
          conn_busy[c] <= 1'b0;
        end
      end
      if (select && (select_kind == KIND_CONFIG)) begin
        config_active <= 1'b1;
        config_active_conn <= select_conn;
      end else if (land_valid && (land_conn == config_active_conn)) begin
        config_active <= 1'b0;
      end
    end
  end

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
    if (reset_seen && rst_n && land_valid) begin
      assert (conn_busy[land_conn]) else $error("landing on a connection with no operation");
    end
  end

endmodule
