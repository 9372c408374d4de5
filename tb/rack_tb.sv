`timescale 1ns/1ps
// Self-checking top-level testbench of rack_top
module rack_tb;
  import rack_bench_pkg::*;

  rack_bench_pins pins();

  // These outputs fall with the core or AXI reset, between clock edges. They reach the interface
  // 1 ps late, because the sign-off simulator re-triggers waits on an interface member each time
  // logic without a delay rewrites it, and then never settles.
  logic ack_ready;
  logic app_ready;
  logic loss_valid;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic axil_arready;
  logic axil_rvalid;

  always @(ack_ready) pins.ack_ready <= #0.001 ack_ready;
  always @(app_ready) pins.app_ready <= #0.001 app_ready;
  always @(loss_valid) pins.loss_valid <= #0.001 loss_valid;
  always @(axil_awready) pins.axil_awready <= #0.001 axil_awready;
  always @(axil_wready) pins.axil_wready <= #0.001 axil_wready;
  always @(axil_bvalid) pins.axil_bvalid <= #0.001 axil_bvalid;
  always @(axil_arready) pins.axil_arready <= #0.001 axil_arready;
  always @(axil_rvalid) pins.axil_rvalid <= #0.001 axil_rvalid;

  rack_top dut (
    .ref_clk(pins.ref_clk),
    .rst_n(pins.rst_n),
    .rst_axil_n(pins.rst_axil_n),
    .ack_valid(pins.ack_valid),
    .ack_ready(ack_ready),
    .ack_desc(pins.ack_desc),
    .app_valid(pins.app_valid),
    .app_ready(app_ready),
    .app_conn(pins.app_conn),
    .app_kind(pins.app_kind),
    .app_slot(pins.app_slot),
    .app_record(pins.app_record),
    .loss_valid(loss_valid),
    .loss_ready(pins.loss_ready),
    .loss_report(pins.loss_report),
    .clk_core(pins.clk_core),
    .axil_awvalid(pins.axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(pins.axil_awaddr),
    .axil_wvalid(pins.axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(pins.axil_wdata),
    .axil_wstrb(pins.axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(pins.axil_bready),
    .axil_bresp(pins.axil_bresp),
    .axil_arvalid(pins.axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(pins.axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(pins.axil_rready),
    .axil_rdata(pins.axil_rdata),
    .axil_rresp(pins.axil_rresp),
    .clk_axil(pins.clk_axil),
    .test_mode(pins.test_mode),
    .scan_en(pins.scan_en),
    .scan_in(pins.scan_in),
    .scan_out(pins.scan_out)
  );

  real period_ns;
  rack_bench bench;

  // Test mode is driven from here, away from the rising edge of ref_clk. Written
  // from the bench class, it kept the sign-off simulator from settling at time 0.
  always @(negedge pins.ref_clk) pins.test_mode <= test_mode_request;

  // reference clock, the first clock of the design
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    pins.ref_clk = 1'b0;
    forever #(period_ns / 2.0) pins.ref_clk = ~pins.ref_clk;
  end

  initial begin
    pins.rst_n = 1'b0;
    pins.rst_axil_n = 1'b0;
    pins.ack_valid = 1'b0;
    pins.ack_desc = '0;
    pins.app_valid = 1'b0;
    pins.app_conn = '0;
    pins.app_kind = 1'b0;
    pins.app_slot = '0;
    pins.app_record = '0;
    pins.loss_ready = 1'b0;
    pins.axil_awvalid = 1'b0;
    pins.axil_awaddr = '0;
    pins.axil_wvalid = 1'b0;
    pins.axil_wdata = '0;
    pins.axil_wstrb = '0;
    pins.axil_bready = 1'b0;
    pins.axil_arvalid = 1'b0;
    pins.axil_araddr = '0;
    pins.axil_rready = 1'b0;
    pins.test_mode = 1'b0;
    pins.scan_en = 1'b0;
    pins.scan_in = '0;
    #0.001;
    // The copies above follow only changes, so they take the outputs' first
    // values here, or they keep whatever they started with.
    pins.ack_ready = ack_ready;
    pins.app_ready = app_ready;
    pins.loss_valid = loss_valid;
    pins.axil_awready = axil_awready;
    pins.axil_wready = axil_wready;
    pins.axil_bvalid = axil_bvalid;
    pins.axil_arready = axil_arready;
    pins.axil_rvalid = axil_rvalid;
    bench = new(pins, period_ns);
    bench.run();
  end

endmodule
