// One compare lane.
// Pass 1 compares a record against the cumulative ACK and the SACK blocks and flags the
// records newly delivered. The record's send time and flags then wait in a delay line as
// many stages as the max tree is deep, so that pass 2 of the same walk, which reads the
// record again right behind pass 1, meets the final RACK time and declares lost records.
module rack_compare_lane
  import rack_pkg::*;
#(
  parameter int LANES = 8,
  parameter int TREE_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 active,

  // bank read
  input  logic [REC_W-1:0]     bank_data [BANKS/LANES],
  input  logic                 bank_select,
  input  logic                 load,

  // pass 1 compare
  input  logic                 compare_valid,
  input  logic                 position_zero,
  input  logic [31:0]          predecessor_end,
  input  logic [31:0]          snd_una,
  input  logic [31:0]          cum_ack,
  input  logic [3:0]           block_enable,
  input  logic [31:0]          block_left [4],
  input  logic [31:0]          block_right [4],
  input  logic [NEWEST_W-1:0]  compare_newest,
  output logic [31:0]          record_end,

  output logic                 result_cumacked,
  output logic                 result_before,
  output logic                 result_sacked_now,
  output logic                 result_candidate,
  output logic [TS_W-1:0]      result_ts,
  output logic [31:0]          result_end,

  // pass 2 compare
  input  logic [TS_W-1:0]      rack_ts,
  input  logic [NEWEST_W-1:0]  newest,
  input  logic                 vector_bit,
  input  logic                 rack_valid,
  input  logic [23:0]          reorder_window,
  input  logic                 position_open,
  input  logic                 declare,
  input  logic                 allow_write,

  output logic                 write_enable,
  output logic                 write_sacked,
  output logic                 write_lost,
  output logic                 lose_declared,
  output logic                 lose_undeclared
);

  localparam int DELAY = TREE_DEPTH;
  localparam int HOLD_W = TS_W + 2;

  logic lane_clk;
  logic [REC_W-1:0] record;
  logic [31:0] start;
  logic [31:0] end_seq;
  logic [TS_W-1:0] send_time;
  logic [31:0] ack_difference;
  logic cumacked;
  logic [3:0] block_hit;
  logic sack_hit;
  logic send_stale;
  logic result_sacked;
  logic result_lost;
  logic [HOLD_W-1:0] hold [DELAY + 1];
  logic [TS_W-1:0] held_ts;
  logic held_sacked;
  logic held_lost;
  logic [TS_W-1:0] age;
  logic stale;
  logic sacked_final;
  logic stored_sacked;
  logic stored_lost;
  logic late;
  logic lose;
  logic lost_next;

  rack_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_mode),
    .gated_clk(lane_clk)
  );

  // read register
  always_ff @(posedge lane_clk) begin
    if (load) begin
      record <= bank_data[bank_select];
    end
  end

  assign end_seq = record[REC_END_LSB +: 32];
  assign send_time = record[REC_TS_LSB +: TS_W];
  assign record_end = end_seq;

  // pass 1 compare
  assign start = position_zero ? snd_una : predecessor_end;
  assign ack_difference = end_seq - cum_ack;
  assign cumacked = ack_difference[31] || (ack_difference == '0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      block_hit[i] = block_enable[i] && seq_leq(block_left[i], start) && seq_leq(end_seq, block_right[i]);
    end
  end

  assign sack_hit = |block_hit;

  // Staleness takes 8 bits of the send time and sits beside the 32-bit compares, so it
  // adds only one input to the candidate's last gate.
  assign send_stale = ts_stale(compare_newest, send_time);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_cumacked <= 1'b0;
      result_before <= 1'b0;
      result_sacked_now <= 1'b0;
      result_candidate <= 1'b0;
    end else begin
      result_cumacked <= compare_valid && cumacked;
      result_before <= compare_valid && ack_difference[31];
      result_sacked_now <= compare_valid && sack_hit && !cumacked;
      result_candidate <= compare_valid && (cumacked || sack_hit) && !record[REC_SACKED] && !record[REC_RETX] && !send_stale;
    end
  end

  always_ff @(posedge lane_clk) begin
    result_ts <= send_time;
    result_end <= end_seq;
    result_sacked <= record[REC_SACKED];
    result_lost <= record[REC_LOST];
  end

  // delay line toward pass 2
  assign hold[0] = {result_lost, result_sacked, result_ts};

  for (genvar s = 1; s <= DELAY; s++) begin : g_hold
    always_ff @(posedge lane_clk) begin
      hold[s] <= hold[s-1];
    end
  end

  assign {held_lost, held_sacked, held_ts} = hold[DELAY];

  // pass 2, first stage: age against the final RACK time
  always_ff @(posedge lane_clk) begin
    age <= rack_ts - held_ts;
    stale <= ts_stale(newest, held_ts);
    sacked_final <= held_sacked || vector_bit;
    stored_sacked <= held_sacked;
    stored_lost <= held_lost;
  end

  // pass 2, second stage: loss decision and write-back
  assign late = !age[TS_W-1] && (age[TS_W-2:0] > {{(TS_W-25){1'b0}}, reorder_window});
  assign lose = position_open && !sacked_final && !stored_lost && ((rack_valid && late) || stale);
  assign lost_next = stored_lost || (lose && declare);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      lose_declared <= 1'b0;
      lose_undeclared <= 1'b0;
    end else begin
      write_enable <= position_open && allow_write && ((sacked_final != stored_sacked) || (lost_next != stored_lost));
      lose_declared <= lose && declare && allow_write;
      lose_undeclared <= lose && !declare && allow_write;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_sacked <= sacked_final;
    write_lost <= lost_next;
  end

endmodule
