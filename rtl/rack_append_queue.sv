// Append queue, four entries in arrival order
module rack_append_queue
  import rack_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 push_valid,
  input  logic [LCONN_W-1:0]   push_conn,
  input  logic                 push_kind,
  input  logic [SLOT_W-1:0]    push_slot,
  input  logic [REC_W-1:0]     push_record,

  output logic                 head_valid,
  output logic [LCONN_W-1:0]   head_conn,
  output logic                 head_kind,
  output logic [SLOT_W-1:0]    head_slot,
  output logic [REC_W-1:0]     head_record,
  input  logic                 pop,

  output logic                 credit,
  output logic                 not_empty
);

  localparam int DEPTH = APP_QUEUE_DEPTH;
  localparam int ENTRY_W = LCONN_W + 1 + SLOT_W + REC_W;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] fill;

  assign write_select = push_valid ? (DEPTH'(1) << write_pointer) : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rack_clock_gate u_gate (
      .clk(clk),
      .enable(write_select[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_record, push_slot, push_kind, push_conn};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'b0, push_valid} - {2'b0, pop};
    end
  end

  assign head_valid = fill != '0;
  assign {head_record, head_slot, head_kind, head_conn} = entry[read_pointer];
  assign credit = pop;
  assign not_empty = head_valid;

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
      assert (!(push_valid && fill == 3'(DEPTH))) else $error("append pushed into a full queue");
      assert (!(pop && fill == '0)) else $error("pop of an empty append queue");
    end
  end

endmodule
