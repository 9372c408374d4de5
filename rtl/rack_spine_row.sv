// One spine register stage, beside slice row ROW (row 0 is the south pair).
// Northbound traffic for this row and the rows beyond it is registered here,
// and so is southbound traffic from them: credits, loss reports and
// configuration responses. Valids are one-hot by slice. The wide buses are
// clocked only when a transfer passes, and slices south of this row have no
// registers here.
module rack_spine_row
  import rack_pkg::*;
#(
  parameter int ROW = 0,
  parameter int APP_W = 76,
  parameter int CFG_W = 41
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // northbound
  input  logic [7:0]                ack_valid_in,
  input  logic [SACK_W-1:0]         ack_desc_in,
  input  logic [7:0]                app_valid_in,
  input  logic [APP_W-1:0]          app_data_in,
  input  logic [7:0]                cfg_valid_in,
  input  logic [CFG_W-1:0]          cfg_data_in,
  input  logic [7:0]                loss_credit_in,

  output logic [7:0]                ack_valid_out,
  output logic [SACK_W-1:0]         ack_desc_out,
  output logic [7:0]                app_valid_out,
  output logic [APP_W-1:0]          app_data_out,
  output logic [7:0]                cfg_valid_out,
  output logic [CFG_W-1:0]          cfg_data_out,
  output logic [7:0]                loss_credit_out,

  // southbound; resp index 0 and 1 are this row's slices, 2 the row to the north
  input  logic [7:0]                ack_credit_in,
  input  logic [7:0]                app_credit_in,
  input  logic [7:0]                loss_valid_in,
  input  logic [7:0][SLOSS_W-1:0]   loss_report_in,
  input  logic [2:0]                resp_valid_in,
  input  logic [2:0][31:0]          resp_data_in,

  output logic [7:0]                ack_credit_out,
  output logic [7:0]                app_credit_out,
  output logic [7:0]                loss_valid_out,
  output logic [7:0][SLOSS_W-1:0]   loss_report_out,
  output logic                      resp_valid_out,
  output logic [31:0]               resp_data_out
);

  localparam logic [7:0] SERVED = 8'hFF << (2 * ROW);

  logic        ack_clk;
  logic        app_clk;
  logic        cfg_clk;
  logic        resp_clk;
  logic        resp_any;
  logic [31:0] resp_merged;

  // valids and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_out <= '0;
      app_valid_out <= '0;
      cfg_valid_out <= '0;
      loss_credit_out <= '0;
      ack_credit_out <= '0;
      app_credit_out <= '0;
      loss_valid_out <= '0;
      resp_valid_out <= 1'b0;
    end else begin
      ack_valid_out <= ack_valid_in & SERVED;
      app_valid_out <= app_valid_in & SERVED;
      cfg_valid_out <= cfg_valid_in & SERVED;
      loss_credit_out <= loss_credit_in & SERVED;
      ack_credit_out <= ack_credit_in & SERVED;
      app_credit_out <= app_credit_in & SERVED;
      loss_valid_out <= loss_valid_in & SERVED;
      resp_valid_out <= resp_any;
    end
  end

  // northbound buses
  rack_clock_gate u_ack_gate (
    .clk(clk),
    .enable(|(ack_valid_in & SERVED)),
    .test_enable(test_mode),
    .gated_clk(ack_clk)
  );

  rack_clock_gate u_app_gate (
    .clk(clk),
    .enable(|(app_valid_in & SERVED)),
    .test_enable(test_mode),
    .gated_clk(app_clk)
  );

  rack_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(|(cfg_valid_in & SERVED)),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_desc_out <= ack_desc_in;
  end

  always_ff @(posedge app_clk) begin
    app_data_out <= app_data_in;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_data_out <= cfg_data_in;
  end

  // loss reports, one pipe a slice
  for (genvar s = 0; s < 8; s++) begin : g_loss
    if (SERVED[s]) begin : g_served
      logic               loss_clk;
      logic [SLOSS_W-1:0] report_q;

      rack_clock_gate u_gate (
        .clk(clk),
        .enable(loss_valid_in[s]),
        .test_enable(test_mode),
        .gated_clk(loss_clk)
      );

      always_ff @(posedge loss_clk) begin
        report_q <= loss_report_in[s];
      end

      assign loss_report_out[s] = report_q;
    end else begin : g_south
      logic unused_report;
      assign unused_report = ^loss_report_in[s];
      assign loss_report_out[s] = '0;
    end
  end

  // configuration response; only one request is ever outstanding
  always_comb begin
    resp_any = |resp_valid_in;
    resp_merged = '0;
    for (int i = 0; i < 3; i++) begin
      if (resp_valid_in[i]) begin
        resp_merged = resp_merged | resp_data_in[i];
      end
    end
  end

  rack_clock_gate u_resp_gate (
    .clk(clk),
    .enable(resp_any),
    .test_enable(test_mode),
    .gated_clk(resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data_out <= resp_merged;
  end

endmodule
