// Four-state start-up of the routed rack_top: no control output unknown after reset
`timescale 1ns / 1ps

module reset_xcheck_tb;

  // timing of the run, in clk_axil cycles (two core cycles each)
  localparam int START_TIMEOUT = 1000;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 150;
  localparam int ACCESS_TIMEOUT = 500;
  localparam realtime SAMPLE_DELAY = 0.5;
  localparam realtime DRIVE_DELAY = 0.2;

  localparam int CONTROLS = 9;

  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_axil_n = 1'b0;
  logic        loss_ready = 1'b1;
  logic        axil_arvalid = 1'b0;
  logic [15:0] axil_araddr = 'x;
  logic        axil_rready = 1'b0;

  wire         ack_ready;
  wire         app_ready;
  wire         loss_valid;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire         axil_arready;
  wire         axil_rvalid;
  wire         clk_axil;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;

  // Payloads are X while their valid is low, so that nothing is taken from
  // them outside a transfer.
  rack_top dut (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .rst_axil_n(rst_axil_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .ack_valid(1'b0),
    .ack_ready(ack_ready),
    .ack_desc('x),
    .app_valid(1'b0),
    .app_ready(app_ready),
    .app_conn('x),
    .app_kind(1'bx),
    .app_slot('x),
    .app_record('x),
    .loss_valid(loss_valid),
    .loss_ready(loss_ready),
    .loss_report(),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr('x),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata('x),
    .axil_wstrb('x),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .clk_axil(clk_axil)
  );

  // 100 MHz PLL reference
  always #5 ref_clk = ~ref_clk;

  // control outputs
  wire [CONTROLS-1:0] controls = {clk_axil, axil_rvalid, axil_arready, axil_bvalid, axil_wready,
                                  axil_awready, loss_valid, app_ready, ack_ready};
  string control_names [CONTROLS] = '{"ack_ready", "app_ready", "loss_valid", "axil_awready",
                                      "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
                                      "clk_axil"};

  bit      checking = 1'b0;
  realtime release_time;
  realtime known_since [CONTROLS];
  int      unknown_samples [CONTROLS];
  int      samples = 0;
  int      errors = 0;

  // Sample half a core cycle after each clk_axil edge, since both edges
  // follow a core clock edge and the outputs settle in between.
  initial begin
    foreach (known_since[index]) begin
      known_since[index] = -1.0;
    end
  end

  always @(clk_axil) begin
    #(SAMPLE_DELAY);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        known_since[index] = -1.0;
        if (checking) begin
          if (unknown_samples[index] == 0) begin
            $error("FAIL %s is %b at %0.3f ns, %0.3f ns after reset release", control_names[index],
                   controls[index], $realtime, $realtime - release_time);
          end
          unknown_samples[index]++;
        end
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
    if (checking) begin
      samples++;
    end
  end

  task automatic wait_axil(int cycles);
    repeat (cycles) @(negedge clk_axil);
    #(DRIVE_DELAY);
  endtask

  // One AXI4-Lite read. Inputs change just after a falling clk_axil edge and
  // the handshakes are judged there, a core cycle before the rising edge.
  task automatic axil_read(input logic [15:0] address, input logic [31:0] expected);
    int cycles = 0;
    logic [31:0] data;
    logic [1:0] response;

    wait_axil(1);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    while (axil_arready !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
      wait_axil(1);
      cycles++;
    end
    wait_axil(1);
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b1;
    while (axil_rvalid !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
      wait_axil(1);
      cycles++;
    end
    data = axil_rdata;
    response = axil_rresp;
    wait_axil(1);
    axil_rready = 1'b0;

    if (cycles >= ACCESS_TIMEOUT) begin
      $error("FAIL read of 0x%04h: no response within %0d clk_axil cycles", address, ACCESS_TIMEOUT);
      errors++;
    end else if ($isunknown({response, data})) begin
      $error("FAIL read of 0x%04h: response %b, data %h", address, response, data);
      errors++;
    end else if (response != 2'b00 || data != expected) begin
      $error("FAIL read of 0x%04h: response %b, data 0x%08h, expected OKAY and 0x%08h", address, response,
             data, expected);
      errors++;
    end else begin
      $display("read 0x%04h: OKAY, 0x%08h, after %0d clk_axil cycles", address, data, cycles);
    end
  endtask

  initial begin
    automatic int waited = 0;

    // start-up: both resets asserted while the PLL locks and clk_axil starts
    while (waited < START_TIMEOUT && clk_axil !== 1'b1) begin
      #1;
      waited++;
    end
    if (clk_axil !== 1'b1) begin
      $error("FAIL clk_axil has not started %0d ns after power-up", START_TIMEOUT);
      $finish;
    end
    $display("clk_axil starts at %0.3f ns", $realtime);

    wait_axil(RESET_CYCLES);
    rst_n = 1'b1;
    rst_axil_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    $display("resets released at %0.3f ns", release_time);

    wait_axil(IDLE_CYCLES);

    // one global register, one slice register, and a closed connection's
    // REORDER, which must read 0 although its state macro holds X
    axil_read(16'h0000, 32'h5241_434B);
    axil_read(16'h0130, 32'h0000_0000);
    axil_read(16'h1054, 32'h0000_0000);
    wait_axil(8);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        errors++;
        $display("%s: unknown in %0d of %0d samples", control_names[index], unknown_samples[index], samples);
      end else begin
        $display("%s: known from %0.3f ns, %0.3f ns before reset release", control_names[index],
                 known_since[index], release_time - known_since[index]);
      end
    end

    // clk_axil must have kept running, or the check saw nothing
    if (samples < 2 * IDLE_CYCLES) begin
      $error("FAIL only %0d samples after reset release", samples);
      errors++;
    end

    if (errors == 0) begin
      $display("reset X check: PASS, %0d control outputs known in %0d samples from %0.3f ns to %0.3f ns",
               CONTROLS, samples, release_time, $realtime);
    end else begin
      $display("reset X check: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
