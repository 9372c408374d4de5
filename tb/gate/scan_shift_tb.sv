// Scan shift through every chain of the routed rack_top
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // bits that follow the longest chain: the marker field, then pseudo-random bits
  localparam int MARKER_BITS = 64;
  localparam int TAIL_BITS = 256;
  localparam int SEARCH = 32;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + TAIL_BITS;

  logic       ref_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  rack_top dut (
    .ref_clk(ref_clk),
    .rst_n(1'b0),
    .rst_axil_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ack_valid(1'b0),
    .ack_ready(),
    .ack_desc('0),
    .app_valid(1'b0),
    .app_ready(),
    .app_conn('0),
    .app_kind(1'b0),
    .app_slot('0),
    .app_record('0),
    .loss_valid(),
    .loss_ready(1'b0),
    .loss_report(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr('0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata('0),
    .axil_wstrb('0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr('0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp(),
    .clk_axil()
  );

  // 100 MHz shift clock
  always #5 ref_clk = ~ref_clk;

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  // Each chain gets its own marker position, so that a crossed chain shows,
  // and then a PRBS-31 run from its own seed.
  task automatic make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr = 31'h1357_9BDF ^ (31'(chain + 1) << 20);
      for (int bit_index = 0; bit_index < CYCLES; bit_index++) begin
        if (bit_index < MARKER_BITS) begin
          stimulus[chain][bit_index] = (bit_index == 8 + 4 * chain);
        end else begin
          stimulus[chain][bit_index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  endtask

  // Bit n of the stimulus is seen at scan_out in cycle n + length.
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain);
    int count = 0;
    for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
      if ($isunknown(response[chain][cycle])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic explain(int chain);
    int length = CHAIN_LENGTH[chain];
    for (int delay = length - SEARCH; delay <= length + SEARCH; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, delay, inverted[0]) == 0) begin
          $display("chain %0d: the pattern returns after %0d cycles%s", chain, delay,
                   inverted ? ", inverted" : "");
          return;
        end
      end
    end
    $display("chain %0d: the pattern does not return within %0d cycles of %0d", chain, SEARCH, length);
  endtask

  initial begin
    automatic int failed = 0;
    make_stimulus();
    $display("shifting %0d cycles into %0d chains", CYCLES, CHAINS);

    // drive and sample on the falling edge, away from the shift edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge ref_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain]);
      automatic int unknown = unknowns(chain);
      if (errors == 0) begin
        $display("PASS chain %0d: %0d bits back after %0d cycles%s", chain, CYCLES - CHAIN_LENGTH[chain],
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? ", inverted" : "");
      end else begin
        failed++;
        $error("FAIL chain %0d: %0d of %0d bits wrong and %0d unknown after %0d cycles%s", chain, errors,
               CYCLES - CHAIN_LENGTH[chain], unknown, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? ", inverted" : "");
        explain(chain);
      end
    end

    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
