// Nailsea-RACK subsystem: clocking, port intakes, spine, loss merge, register port and eight slices.
// Slice s sits in row s/2, row 0 at the south end of the spine. Northbound
// traffic passes the intake register and then one spine register a row, so
// row r latches it in its slice port registers r+2 cycles after the intake
// register. Southbound traffic takes the same number of stages back.
module rack_top
  import rack_pkg::*;
(
  input  logic                ref_clk,
  input  logic                rst_n,
  input  logic                rst_axil_n,

  input  logic                ack_valid,
  output logic                ack_ready,
  input  logic [ACK_W-1:0]    ack_desc,

  input  logic                app_valid,
  output logic                app_ready,
  input  logic [7:0]          app_conn,
  input  logic                app_kind,
  input  logic [SLOT_W-1:0]   app_slot,
  input  logic [REC_W-1:0]    app_record,

  output logic                loss_valid,
  input  logic                loss_ready,
  output logic [LOSS_W-1:0]   loss_report,
  output logic                clk_core,

  input  logic                axil_awvalid,
  output logic                axil_awready,
  input  logic [15:0]         axil_awaddr,
  input  logic                axil_wvalid,
  output logic                axil_wready,
  input  logic [31:0]         axil_wdata,
  input  logic [3:0]          axil_wstrb,
  output logic                axil_bvalid,
  input  logic                axil_bready,
  output logic [1:0]          axil_bresp,
  input  logic                axil_arvalid,
  output logic                axil_arready,
  input  logic [15:0]         axil_araddr,
  output logic                axil_rvalid,
  input  logic                axil_rready,
  output logic [31:0]         axil_rdata,
  output logic [1:0]          axil_rresp,
  output logic                clk_axil,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // append bus: {record, slot, kind, local conn}
  localparam int APP_CONN_LSB = 0;
  localparam int APP_KIND = LCONN_W;
  localparam int APP_SLOT_LSB = APP_KIND + 1;
  localparam int APP_RECORD_LSB = APP_SLOT_LSB + SLOT_W;
  localparam int APP_W = APP_RECORD_LSB + REC_W;

  // configuration bus: {wdata, reg, local conn, slice_reg, write}
  localparam int CFG_WRITE = 0;
  localparam int CFG_SLICE_REG = 1;
  localparam int CFG_CONN_LSB = 2;
  localparam int CFG_REG_LSB = CFG_CONN_LSB + LCONN_W;
  localparam int CFG_WDATA_LSB = CFG_REG_LSB + 2;
  localparam int CFG_W = CFG_WDATA_LSB + 32;

  logic core_clk;
  logic core_rst_n;
  logic core_port_enable;
  logic copy_clear_n;
  logic axil_clk;
  logic axil_rst_n;
  logic axil_port_enable;
  logic axil_rise_next;
  logic axil_fall_next;
  logic pll_lock;
  logic ack_ready_held;
  logic app_ready_held;
  logic loss_valid_held;

  // Handshake outputs fall with the core reset itself rather than at the next edge, so that no
  // transfer completes on the edge where the reset is first seen, and rise only once the logic
  // behind them has left reset.
  assign ack_ready = ack_ready_held && core_port_enable;
  assign app_ready = app_ready_held && core_port_enable;
  assign loss_valid = loss_valid_held && core_port_enable;

  // northbound stages: index r enters row r, index 4 leaves row 3
  logic [4:0][7:0]              ack_valid_n;
  logic [4:0][SACK_W-1:0]       ack_desc_n;
  logic [4:0][7:0]              app_valid_n;
  logic [4:0][APP_W-1:0]        app_data_n;
  logic [4:0][7:0]              cfg_valid_n;
  logic [4:0][CFG_W-1:0]        cfg_data_n;
  logic [4:0][7:0]              loss_credit_n;

  // southbound stages: index r leaves row r, index 4 is empty
  logic [4:0][7:0]              ack_credit_s;
  logic [4:0][7:0]              app_credit_s;
  logic [4:0][7:0]              loss_valid_s;
  logic [4:0][7:0][SLOSS_W-1:0] loss_report_s;
  logic [4:0]                   resp_valid_s;
  logic [4:0][31:0]             resp_data_s;

  // per slice
  logic [7:0]                   slice_ack_valid;
  logic [7:0]                   slice_app_valid;
  logic [7:0]                   slice_cfg_valid;
  logic [7:0]                   slice_loss_credit;
  logic [7:0]                   slice_ack_credit;
  logic [7:0]                   slice_app_credit;
  logic [7:0]                   slice_loss_valid;
  logic [7:0][SLOSS_W-1:0]      slice_loss_report;
  logic [7:0]                   slice_resp_valid;
  logic [7:0][31:0]             slice_resp_data;
  logic [7:0][3:0]              slice_scan_out;
  logic [7:0]                   wake;

  logic                         ack_send;
  logic                         ack_head_valid;
  logic [7:0]                   ack_head_conn;
  logic                         ack_spare_valid;
  logic [7:0]                   ack_spare_conn;
  logic [7:0]                   ack_holds;
  logic [7:0]                   app_holds;
  logic [7:0]                   loss_holds;

  logic                         cfg_req;
  logic [2:0]                   cfg_req_slice;
  logic [CFG_W-1:0]             cfg_req_data;
  logic                         core_up;
  logic                         core_busy;
  logic                         core_resp;
  logic [31:0]                  core_resp_data;

  // clocks and resets
  rack_clocking u_clocking (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .rst_axil_n(rst_axil_n),
    .test_mode(test_mode),
    .core_clk(core_clk),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_port_enable(core_port_enable),
    .copy_clear_n(copy_clear_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .axil_port_enable(axil_port_enable),
    .axil_rise_next(axil_rise_next),
    .axil_fall_next(axil_fall_next),
    .pll_lock(pll_lock)
  );

  assign clk_axil = axil_clk;

  // port intakes
  rack_ack_intake u_ack_intake (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready_held),
    .ack_desc(ack_desc),
    .credit_return(ack_credit_s[0]),
    .send_valid(ack_valid_n[0]),
    .send_desc(ack_desc_n[0]),
    .send(ack_send),
    .head_valid(ack_head_valid),
    .head_conn(ack_head_conn),
    .spare_valid(ack_spare_valid),
    .spare_conn(ack_spare_conn),
    .holds_slice(ack_holds)
  );

  rack_app_intake #(
    .APP_W(APP_W)
  ) u_app_intake (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .app_valid(app_valid),
    .app_ready(app_ready_held),
    .app_conn(app_conn),
    .app_kind(app_kind),
    .app_slot(app_slot),
    .app_record(app_record),
    .ack_send(ack_send),
    .ack_head_valid(ack_head_valid),
    .ack_head_conn(ack_head_conn),
    .ack_spare_valid(ack_spare_valid),
    .ack_spare_conn(ack_spare_conn),
    .credit_return(app_credit_s[0]),
    .send_valid(app_valid_n[0]),
    .send_data(app_data_n[0]),
    .holds_slice(app_holds)
  );

  // register port
  rack_reg_port #(
    .CFG_W(CFG_W)
  ) u_reg_port (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .port_enable(axil_port_enable),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .pll_lock(pll_lock),
    .core_up(core_up),
    .core_busy(core_busy),
    .core_resp(core_resp),
    .core_resp_data(core_resp_data),
    .req(cfg_req),
    .req_slice(cfg_req_slice),
    .req_data(cfg_req_data)
  );

  rack_cfg_channel #(
    .CFG_W(CFG_W)
  ) u_cfg_channel (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .axil_rise_next(axil_rise_next),
    .axil_fall_next(axil_fall_next),
    .req(cfg_req),
    .req_slice(cfg_req_slice),
    .req_data(cfg_req_data),
    .core_up(core_up),
    .core_busy(core_busy),
    .core_resp(core_resp),
    .core_resp_data(core_resp_data),
    .cfg_valid(cfg_valid_n[0]),
    .cfg_data(cfg_data_n[0]),
    .resp_valid(resp_valid_s[0]),
    .resp_data(resp_data_s[0])
  );

  // loss merge
  rack_loss_merge u_loss_merge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .in_valid(loss_valid_s[0]),
    .in_report(loss_report_s[0]),
    .credit_return(loss_credit_n[0]),
    .holds_slice(loss_holds),
    .loss_valid(loss_valid_held),
    .loss_ready(loss_ready),
    .loss_report(loss_report)
  );

  // spine
  assign ack_credit_s[4] = '0;
  assign app_credit_s[4] = '0;
  assign loss_valid_s[4] = '0;
  assign loss_report_s[4] = '0;
  assign resp_valid_s[4] = 1'b0;
  assign resp_data_s[4] = '0;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic [7:0]              ack_credit_in;
    logic [7:0]              app_credit_in;
    logic [7:0]              loss_valid_in;
    logic [7:0][SLOSS_W-1:0] loss_report_in;

    // this row's slices, then everything already on its way south
    for (genvar s = 0; s < 8; s++) begin : g_slice
      if (s / 2 == r) begin : g_own
        assign ack_credit_in[s] = slice_ack_credit[s];
        assign app_credit_in[s] = slice_app_credit[s];
        assign loss_valid_in[s] = slice_loss_valid[s];
        assign loss_report_in[s] = slice_loss_report[s];
      end else begin : g_other
        assign ack_credit_in[s] = ack_credit_s[r+1][s];
        assign app_credit_in[s] = app_credit_s[r+1][s];
        assign loss_valid_in[s] = loss_valid_s[r+1][s];
        assign loss_report_in[s] = loss_report_s[r+1][s];
      end
    end

    rack_spine_row #(
      .ROW(r),
      .APP_W(APP_W),
      .CFG_W(CFG_W)
    ) u_spine (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .ack_valid_in(ack_valid_n[r]),
      .ack_desc_in(ack_desc_n[r]),
      .app_valid_in(app_valid_n[r]),
      .app_data_in(app_data_n[r]),
      .cfg_valid_in(cfg_valid_n[r]),
      .cfg_data_in(cfg_data_n[r]),
      .loss_credit_in(loss_credit_n[r]),
      .ack_valid_out(ack_valid_n[r+1]),
      .ack_desc_out(ack_desc_n[r+1]),
      .app_valid_out(app_valid_n[r+1]),
      .app_data_out(app_data_n[r+1]),
      .cfg_valid_out(cfg_valid_n[r+1]),
      .cfg_data_out(cfg_data_n[r+1]),
      .loss_credit_out(loss_credit_n[r+1]),
      .ack_credit_in(ack_credit_in),
      .app_credit_in(app_credit_in),
      .loss_valid_in(loss_valid_in),
      .loss_report_in(loss_report_in),
      .resp_valid_in({resp_valid_s[r+1], slice_resp_valid[2*r+1], slice_resp_valid[2*r]}),
      .resp_data_in({resp_data_s[r+1], slice_resp_data[2*r+1], slice_resp_data[2*r]}),
      .ack_credit_out(ack_credit_s[r]),
      .app_credit_out(app_credit_s[r]),
      .loss_valid_out(loss_valid_s[r]),
      .loss_report_out(loss_report_s[r]),
      .resp_valid_out(resp_valid_s[r]),
      .resp_data_out(resp_data_s[r])
    );
  end

  // Slices 2 to 7 take their wake from the spine, so only the south pair's bits are read.
  logic unused_holds;
  assign unused_holds = ^{ack_holds[7:2], app_holds[7:2], loss_holds[7:2]};

  // slice-side valids, and wake one cycle ahead of them
  for (genvar s = 0; s < 8; s++) begin : g_wake
    assign slice_ack_valid[s] = ack_valid_n[s/2+1][s];
    assign slice_app_valid[s] = app_valid_n[s/2+1][s];
    assign slice_cfg_valid[s] = cfg_valid_n[s/2+1][s];
    assign slice_loss_credit[s] = loss_credit_n[s/2+1][s];

    // The south pair's transfers are decided in the cycle before, so its wake
    // is raised for anything the intakes and the merge still hold for it.
    // Every wake is also high through a core reset, so that the slices see it.
    if (s < 2) begin : g_south
      assign wake[s] = ack_holds[s] || app_holds[s] || cfg_valid_n[0][s] || loss_holds[s]
                    || !core_rst_n;
    end else begin : g_north
      assign wake[s] = ack_valid_n[s/2][s] || app_valid_n[s/2][s] || cfg_valid_n[s/2][s]
                    || loss_credit_n[s/2][s] || !core_rst_n;
    end
  end

  // slices; top scan chain k runs through the four chains of slice k
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_out[k] = slice_scan_out[k][3];
  end

  rack_slice u_slice_0 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out(slice_scan_out[0]),
    .ack_valid(slice_ack_valid[0]),
    .ack_desc(ack_desc_n[1]),
    .ack_credit(slice_ack_credit[0]),
    .app_valid(slice_app_valid[0]),
    .app_conn(app_data_n[1][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[1][APP_KIND]),
    .app_slot(app_data_n[1][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[1][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[0]),
    .loss_valid(slice_loss_valid[0]),
    .loss_report(slice_loss_report[0]),
    .loss_credit(slice_loss_credit[0]),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_write(cfg_data_n[1][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[1][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[1][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[1][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[1][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[0]),
    .cfg_rdata(slice_resp_data[0]),
    .wake(wake[0])
  );

  rack_slice u_slice_1 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out(slice_scan_out[1]),
    .ack_valid(slice_ack_valid[1]),
    .ack_desc(ack_desc_n[1]),
    .ack_credit(slice_ack_credit[1]),
    .app_valid(slice_app_valid[1]),
    .app_conn(app_data_n[1][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[1][APP_KIND]),
    .app_slot(app_data_n[1][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[1][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[1]),
    .loss_valid(slice_loss_valid[1]),
    .loss_report(slice_loss_report[1]),
    .loss_credit(slice_loss_credit[1]),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_write(cfg_data_n[1][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[1][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[1][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[1][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[1][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[1]),
    .cfg_rdata(slice_resp_data[1]),
    .wake(wake[1])
  );

  rack_slice u_slice_2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out(slice_scan_out[2]),
    .ack_valid(slice_ack_valid[2]),
    .ack_desc(ack_desc_n[2]),
    .ack_credit(slice_ack_credit[2]),
    .app_valid(slice_app_valid[2]),
    .app_conn(app_data_n[2][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[2][APP_KIND]),
    .app_slot(app_data_n[2][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[2][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[2]),
    .loss_valid(slice_loss_valid[2]),
    .loss_report(slice_loss_report[2]),
    .loss_credit(slice_loss_credit[2]),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_write(cfg_data_n[2][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[2][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[2][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[2][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[2][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[2]),
    .cfg_rdata(slice_resp_data[2]),
    .wake(wake[2])
  );

  rack_slice u_slice_3 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out(slice_scan_out[3]),
    .ack_valid(slice_ack_valid[3]),
    .ack_desc(ack_desc_n[2]),
    .ack_credit(slice_ack_credit[3]),
    .app_valid(slice_app_valid[3]),
    .app_conn(app_data_n[2][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[2][APP_KIND]),
    .app_slot(app_data_n[2][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[2][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[3]),
    .loss_valid(slice_loss_valid[3]),
    .loss_report(slice_loss_report[3]),
    .loss_credit(slice_loss_credit[3]),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_write(cfg_data_n[2][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[2][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[2][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[2][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[2][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[3]),
    .cfg_rdata(slice_resp_data[3]),
    .wake(wake[3])
  );

  rack_slice u_slice_4 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out(slice_scan_out[4]),
    .ack_valid(slice_ack_valid[4]),
    .ack_desc(ack_desc_n[3]),
    .ack_credit(slice_ack_credit[4]),
    .app_valid(slice_app_valid[4]),
    .app_conn(app_data_n[3][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[3][APP_KIND]),
    .app_slot(app_data_n[3][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[3][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[4]),
    .loss_valid(slice_loss_valid[4]),
    .loss_report(slice_loss_report[4]),
    .loss_credit(slice_loss_credit[4]),
    .cfg_valid(slice_cfg_valid[4]),
    .cfg_write(cfg_data_n[3][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[3][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[3][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[3][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[3][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[4]),
    .cfg_rdata(slice_resp_data[4]),
    .wake(wake[4])
  );

  rack_slice u_slice_5 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out(slice_scan_out[5]),
    .ack_valid(slice_ack_valid[5]),
    .ack_desc(ack_desc_n[3]),
    .ack_credit(slice_ack_credit[5]),
    .app_valid(slice_app_valid[5]),
    .app_conn(app_data_n[3][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[3][APP_KIND]),
    .app_slot(app_data_n[3][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[3][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[5]),
    .loss_valid(slice_loss_valid[5]),
    .loss_report(slice_loss_report[5]),
    .loss_credit(slice_loss_credit[5]),
    .cfg_valid(slice_cfg_valid[5]),
    .cfg_write(cfg_data_n[3][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[3][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[3][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[3][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[3][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[5]),
    .cfg_rdata(slice_resp_data[5]),
    .wake(wake[5])
  );

  rack_slice u_slice_6 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out(slice_scan_out[6]),
    .ack_valid(slice_ack_valid[6]),
    .ack_desc(ack_desc_n[4]),
    .ack_credit(slice_ack_credit[6]),
    .app_valid(slice_app_valid[6]),
    .app_conn(app_data_n[4][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[4][APP_KIND]),
    .app_slot(app_data_n[4][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[4][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[6]),
    .loss_valid(slice_loss_valid[6]),
    .loss_report(slice_loss_report[6]),
    .loss_credit(slice_loss_credit[6]),
    .cfg_valid(slice_cfg_valid[6]),
    .cfg_write(cfg_data_n[4][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[4][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[4][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[4][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[4][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[6]),
    .cfg_rdata(slice_resp_data[6]),
    .wake(wake[6])
  );

  rack_slice u_slice_7 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .copy_clear_n(copy_clear_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out(slice_scan_out[7]),
    .ack_valid(slice_ack_valid[7]),
    .ack_desc(ack_desc_n[4]),
    .ack_credit(slice_ack_credit[7]),
    .app_valid(slice_app_valid[7]),
    .app_conn(app_data_n[4][APP_CONN_LSB +: LCONN_W]),
    .app_kind(app_data_n[4][APP_KIND]),
    .app_slot(app_data_n[4][APP_SLOT_LSB +: SLOT_W]),
    .app_record(app_data_n[4][APP_RECORD_LSB +: REC_W]),
    .app_credit(slice_app_credit[7]),
    .loss_valid(slice_loss_valid[7]),
    .loss_report(slice_loss_report[7]),
    .loss_credit(slice_loss_credit[7]),
    .cfg_valid(slice_cfg_valid[7]),
    .cfg_write(cfg_data_n[4][CFG_WRITE]),
    .cfg_slice_reg(cfg_data_n[4][CFG_SLICE_REG]),
    .cfg_conn(cfg_data_n[4][CFG_CONN_LSB +: LCONN_W]),
    .cfg_reg(cfg_data_n[4][CFG_REG_LSB +: 2]),
    .cfg_wdata(cfg_data_n[4][CFG_WDATA_LSB +: 32]),
    .cfg_resp_valid(slice_resp_valid[7]),
    .cfg_rdata(slice_resp_data[7]),
    .wake(wake[7])
  );

endmodule
