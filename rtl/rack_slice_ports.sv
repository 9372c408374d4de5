// Port registers at the slice edge
module rack_slice_ports
  import rack_pkg::*;
(
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // pins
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
  output logic [31:0]           cfg_rdata,

  // registered inputs
  output logic                  wake_q,
  output logic                  loss_credit_q,
  output logic                  ack_valid_q,
  output logic [SACK_W-1:0]     ack_desc_q,
  output logic                  app_valid_q,
  output logic [LCONN_W-1:0]    app_conn_q,
  output logic                  app_kind_q,
  output logic [SLOT_W-1:0]     app_slot_q,
  output logic [REC_W-1:0]      app_record_q,
  output logic                  cfg_valid_q,
  output logic                  cfg_write_q,
  output logic                  cfg_slice_reg_q,
  output logic [LCONN_W-1:0]    cfg_conn_q,
  output logic [1:0]            cfg_reg_q,
  output logic [31:0]           cfg_wdata_q,

  // outputs to register
  input  logic                  ack_credit_d,
  input  logic                  app_credit_d,
  input  logic                  loss_valid_d,
  input  logic [SLOSS_W-1:0]    loss_report_d,
  input  logic                  cfg_resp_valid_d,
  input  logic [31:0]           cfg_rdata_d,

  output logic                  outputs_busy
);

  logic ack_clk;
  logic app_clk;
  logic cfg_clk;
  logic loss_clk;
  logic resp_clk;

  // free-running: wake and the loss credit return
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      wake_q <= 1'b0;
      loss_credit_q <= 1'b0;
    end else begin
      wake_q <= wake;
      loss_credit_q <= loss_credit;
    end
  end

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      app_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      ack_credit <= 1'b0;
      app_credit <= 1'b0;
      loss_valid <= 1'b0;
      cfg_resp_valid <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      app_valid_q <= app_valid;
      cfg_valid_q <= cfg_valid;
      ack_credit <= ack_credit_d;
      app_credit <= app_credit_d;
      loss_valid <= loss_valid_d;
      cfg_resp_valid <= cfg_resp_valid_d;
    end
  end

  // data, captured only with a transfer
  rack_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_valid),
    .test_enable(test_mode),
    .gated_clk(ack_clk)
  );

  rack_clock_gate u_app_gate (
    .clk(clk),
    .enable(app_valid),
    .test_enable(test_mode),
    .gated_clk(app_clk)
  );

  rack_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  rack_clock_gate u_loss_gate (
    .clk(clk),
    .enable(loss_valid_d || !rst_n),
    .test_enable(test_mode),
    .gated_clk(loss_clk)
  );

  rack_clock_gate u_resp_gate (
    .clk(clk),
    .enable(cfg_resp_valid_d || !rst_n),
    .test_enable(test_mode),
    .gated_clk(resp_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_desc_q <= ack_desc;
  end

  always_ff @(posedge app_clk) begin
    app_conn_q <= app_conn;
    app_kind_q <= app_kind;
    app_slot_q <= app_slot;
    app_record_q <= app_record;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_slice_reg_q <= cfg_slice_reg;
    cfg_conn_q <= cfg_conn;
    cfg_reg_q <= cfg_reg;
    cfg_wdata_q <= cfg_wdata;
  end

  // output data, cleared by reset to keep X off the pins
  always_ff @(posedge loss_clk) begin
    if (!rst_n) begin
      loss_report <= '0;
    end else begin
      loss_report <= loss_report_d;
    end
  end

  always_ff @(posedge resp_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= cfg_rdata_d;
    end
  end

  assign outputs_busy = ack_valid_q | app_valid_q | cfg_valid_q | ack_credit | app_credit | loss_valid | cfg_resp_valid;

endmodule
