// Loss-report queue with reservations and the credit link to the top.
// A walk reserves an entry when it starts and later fills or releases it, so a report
// never waits for room. Reports leave in order, one for each credit the top has returned.
module rack_loss_queue
  import rack_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  reserve,
  output logic                  entry_free,
  input  logic                  release_entry,
  input  logic                  push,
  input  logic [SLOSS_W-1:0]    push_report,

  input  logic                  credit_return,
  output logic                  send_valid,
  output logic [SLOSS_W-1:0]    send_report,

  output logic                  busy
);

  localparam int DEPTH = LOSS_QUEUE_DEPTH;

  logic [SLOSS_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] occupied;
  logic [2:0] reserved;
  logic [2:0] credits;

  assign write_select = push ? (DEPTH'(1) << write_pointer) : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rack_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [SLOSS_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_report;
    end

    assign entry[i] = stored;
  end

  assign send_valid = (occupied != '0) && (credits != '0);
  assign send_report = entry[read_pointer];
  assign entry_free = (occupied + reserved) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      occupied <= '0;
      reserved <= '0;
      credits <= 3'(MERGE_BUFFER_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupied <= occupied + {2'b0, push} - {2'b0, send_valid};
      reserved <= reserved + {2'b0, reserve} - {2'b0, push} - {2'b0, release_entry};
      credits <= credits + {2'b0, credit_return} - {2'b0, send_valid};
    end
  end

  assign busy = (occupied != '0) || (reserved != '0);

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
      assert (!(reserve && !entry_free)) else $error("loss entry reserved with none free");
      assert (!((push || release_entry) && reserved == '0)) else $error("loss entry used without a reservation");
    end
  end

endmodule
