// Loss-report merge toward the retransmit scheduler.
// Each slice owns a four-entry receive buffer here and holds one credit for
// each entry, returned as a pulse when the entry is read. A round-robin arbiter
// moves one buffer head a cycle into the output skid buffer, which inserts the
// slice number as conn[2:0] and drives the port from registers.
module rack_loss_merge
  import rack_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic [7:0]                in_valid,
  input  logic [7:0][SLOSS_W-1:0]   in_report,
  output logic [7:0]                credit_return,
  output logic [7:0]                holds_slice,

  output logic                      loss_valid,
  input  logic                      loss_ready,
  output logic [LOSS_W-1:0]         loss_report
);

  localparam int DEPTH = MERGE_BUFFER_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [7:0][POINTER_W-1:0]        write_pointer;
  logic [7:0][POINTER_W-1:0]        read_pointer;
  logic [7:0][POINTER_W:0]          fill;
  logic [7:0][SLOSS_W-1:0]          head_report;

  logic [7:0]                       fill_two;
  logic [7:0]                       holds_kept;
  logic [7:0]                       holds_popped;
  logic [2:0]                       last_grant;
  logic [7:0]                       grant;
  logic [2:0]                       grant_slice;
  logic [7:0]                       grant_next;
  logic [2:0]                       grant_slice_next;
  logic [10:0]                      choice_kept;
  logic [10:0]                      choice_popped;
  logic                             push;
  logic [SLOSS_W-1:0]               chosen;
  logic [LOSS_W-1:0]                merged;

  logic                             skid_valid;
  logic [LOSS_W-1:0]                skid_report;
  logic                             out_free;
  logic                             out_load;
  logic                             skid_load;
  logic                             out_clk;
  logic                             skid_clk;

  // receive buffers
  for (genvar s = 0; s < 8; s++) begin : g_buffer
    logic [DEPTH-1:0][SLOSS_W-1:0] entry;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic               entry_clk;
      logic [SLOSS_W-1:0] report_q;

      rack_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid[s] && write_pointer[s] == POINTER_W'(e)),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        report_q <= in_report[s];
      end

      assign entry[e] = report_q;
    end

    assign head_report[s] = entry[read_pointer[s]];
  end

  // round-robin choice among the requests, starting after slice last: {index, one-hot}
  function automatic logic [10:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [10:0] choice;
    choice = '0;
    for (int k = 8; k >= 1; k--) begin
      logic [2:0] candidate;
      candidate = last + 3'(k);
      if (request[candidate]) begin
        choice = {candidate, 8'b1 << candidate};
      end
    end
    return choice;
  endfunction

  // The grant is a register, so the wide report multiplexer starts at a
  // flip-flop. Next cycle's choice is made for both outcomes of this cycle,
  // with and without a pop of the granted buffer, and picked by push at the end.
  assign push = (|grant) && !skid_valid;
  assign credit_return = push ? grant : 8'b0;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fill_two[s] = fill[s] > (POINTER_W+1)'(1);
    end
    holds_kept = holds_slice | in_valid;
    holds_popped = (holds_kept & ~grant) | (grant & (fill_two | in_valid));
    choice_kept = round_robin(holds_kept, last_grant);
    choice_popped = round_robin(holds_popped, grant_slice);
    {grant_slice_next, grant_next} = push ? choice_popped : choice_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      holds_slice <= '0;
      last_grant <= 3'd7;
      grant <= '0;
      grant_slice <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        write_pointer[s] <= write_pointer[s] + POINTER_W'(in_valid[s]);
        read_pointer[s] <= read_pointer[s] + POINTER_W'(credit_return[s]);
        fill[s] <= fill[s] + (POINTER_W+1)'(in_valid[s]) - (POINTER_W+1)'(credit_return[s]);
      end
      holds_slice <= push ? holds_popped : holds_kept;
      if (push) begin
        last_grant <= grant_slice;
      end
      grant <= grant_next;
      grant_slice <= grant_slice_next;
    end
  end

  // chosen report in the port format
  always_comb begin
    chosen = '0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        chosen = chosen | head_report[s];
      end
    end

    merged = '0;
    merged[LOSS_CONN_LSB +: 3] = grant_slice;
    merged[LOSS_CONN_LSB + 3 +: LCONN_W] = chosen[SLOSS_CONN_LSB +: LCONN_W];
    merged[LOSS_HEAD_LSB +: SLOT_W] = chosen[SLOSS_HEAD_LSB +: SLOT_W];
    merged[LOSS_MASK_LSB +: SLOTS] = chosen[SLOSS_MASK_LSB +: SLOTS];
    merged[LOSS_COUNT_LSB +: 7] = chosen[SLOSS_COUNT_LSB +: 7];
  end

  // output skid buffer
  assign out_free = !loss_valid || loss_ready;
  assign out_load = out_free && (skid_valid || push);
  assign skid_load = push && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      loss_valid <= !out_free || skid_valid || push;
      skid_valid <= skid_valid ? !out_free : skid_load;
    end
  end

  // The port register is also clocked in reset, so loss_report leaves reset at zero.
  rack_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load || !rst_n),
    .test_enable(test_mode),
    .gated_clk(out_clk)
  );

  rack_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      loss_report <= '0;
    end else begin
      loss_report <= skid_valid ? skid_report : merged;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_report <= merged;
  end

endmodule
