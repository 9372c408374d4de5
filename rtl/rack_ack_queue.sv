// ACK queue of the slice.
// Eight descriptors wait here in any entry; an age matrix remembers their order. Each cycle
// the oldest entry whose connection has no operation in flight is offered to the sequencer,
// so one busy connection does not hold up the others. Every entry freed returns one credit.
module rack_ack_queue
  import rack_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    push_valid,
  input  logic [SACK_W-1:0]       push_desc,

  input  logic [LOCAL_CONNS-1:0]  conn_busy,
  output logic                    offer_valid,
  output logic [SACK_W-1:0]       offer_desc,
  input  logic                    offer_taken,

  output logic [LOCAL_CONNS-1:0]  queued_conns,
  output logic                    credit,
  output logic                    not_empty
);

  localparam int DEPTH = ACK_QUEUE_DEPTH;

  logic [DEPTH-1:0] entry_valid;
  logic [SACK_W-1:0] entry_desc [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] offer_select;
  logic [DEPTH-1:0] pop_select;

  // free entry for the next push
  always_comb begin
    write_select = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        write_select = '0;
        write_select[i] = push_valid;
      end
    end
  end

  // entry data, clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rack_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [SACK_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_desc;
    end

    assign entry_desc[i] = stored;
  end

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = entry_valid[i] && !conn_busy[entry_desc[i][SACK_CONN_LSB +: LCONN_W]];
    end
    for (int i = 0; i < DEPTH; i++) begin
      offer_select[i] = eligible[i] && ((older[i] & eligible) == '0);
    end
  end

  always_comb begin
    offer_desc = '0;
    for (int i = 0; i < DEPTH; i++) begin
      offer_desc = offer_desc | ({SACK_W{offer_select[i]}} & entry_desc[i]);
    end
  end

  assign offer_valid = |eligible;
  assign pop_select = offer_taken ? offer_select : '0;

  // older[i][j] is set when entry j was written before entry i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        older[i] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid & ~pop_select) | write_select;
      for (int i = 0; i < DEPTH; i++) begin
        if (write_select[i]) begin
          older[i] <= entry_valid & ~pop_select;
        end else begin
          older[i] <= older[i] & ~pop_select;
        end
      end
    end
  end

  always_comb begin
    queued_conns = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        queued_conns[entry_desc[i][SACK_CONN_LSB +: LCONN_W]] = 1'b1;
      end
    end
  end

  assign credit = |pop_select;

  assign not_empty = |entry_valid;

  // Checks start once a reset has been seen, because until then the state and
  // the registered reset may hold their power-up values. The flag serves the
  // checks alone and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the top sends only with a credit
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && push_valid) begin
      assert (!(&entry_valid)) else $error("ACK pushed into a full queue");
    end
  end

endmodule
