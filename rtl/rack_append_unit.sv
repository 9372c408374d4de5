// Append unit.
// Plain appends are checked against the open flag and ring room held in flip-flops, then
// leave the queue into a holding register and are written into the tail slot when no walk
// or rewrite write-back holds that bank. An append to a full ring waits while an ACK of its
// connection is in the port register, queued or in flight, and is dropped as malformed once
// none is. Rewrites are handed to the sequencer.
module rack_append_unit
  import rack_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // queue head
  input  logic                    head_valid,
  input  logic [LCONN_W-1:0]      head_conn,
  input  logic                    head_kind,
  input  logic [REC_W-1:0]        head_record,
  output logic                    pop,

  // ring state
  input  logic [SLOT_W-1:0]       ring_head [LOCAL_CONNS],
  input  logic [COUNT_W-1:0]      ring_count [LOCAL_CONNS],
  input  logic [LOCAL_CONNS-1:0]  ring_open,

  // pending ACKs and operations
  input  logic                    ack_port_valid,
  input  logic [LCONN_W-1:0]      ack_port_conn,
  input  logic [LOCAL_CONNS-1:0]  ack_queued_conns,
  input  logic [LOCAL_CONNS-1:0]  conn_busy,
  input  logic                    config_active,
  input  logic [LCONN_W-1:0]      config_conn,

  // rewrite hand-off
  output logic                    rewrite_offer,
  input  logic                    rewrite_taken,

  // tail write
  input  logic [BANKS-1:0]        bank_reserved,
  input  logic                    shared_port_busy,
  output logic                    write_valid,
  output logic [3:0]              write_bank,
  output logic [BANK_ADDR_W-1:0]  write_address,
  output logic [LCONN_W-1:0]      write_conn,
  output logic [REC_W-1:0]        write_record,

  output logic                    malformed,
  output logic                    write_pending,
  output logic                    busy
);

  logic holding;
  logic [SLOT_W-1:0] tail;
  logic conn_open;
  logic ring_full;
  logic ack_pending;
  logic config_wait;
  logic start_write;
  logic drop;

  assign conn_open = ring_open[head_conn];
  assign tail = ring_head[head_conn] + SLOT_W'(ring_count[head_conn]);
  assign ring_full = ring_count[head_conn][COUNT_W-1];
  assign ack_pending = (ack_port_valid && (ack_port_conn == head_conn)) || ack_queued_conns[head_conn] || conn_busy[head_conn];
  assign config_wait = config_active && (config_conn == head_conn);

  // decision on the queue head
  always_comb begin
    rewrite_offer = 1'b0;
    start_write = 1'b0;
    drop = 1'b0;
    if (head_valid && !holding) begin
      if (head_kind) begin
        if (!conn_open) begin
          drop = 1'b1;
        end else begin
          rewrite_offer = 1'b1;
        end
      end else if (!config_wait) begin
        if (!conn_open) begin
          drop = 1'b1;
        end else if (!ring_full) begin
          start_write = 1'b1;
        end else if (!ack_pending) begin
          drop = 1'b1;
        end
      end
    end
  end

  // tail write, yielding to walk write-back and rewrites
  assign write_valid = holding && !bank_reserved[write_bank] && !shared_port_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (start_write) begin
      holding <= 1'b1;
    end else if (write_valid) begin
      holding <= 1'b0;
    end
  end

  // The entry leaves the queue when the append is decided, so that its credit returns as
  // early as an ACK's and four credits carry line rate to the north pair.
  logic hold_clk;

  rack_clock_gate u_hold_gate (
    .clk(clk),
    .enable(start_write),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_bank <= tail[3:0];
    write_address <= {head_conn, tail[5:4]};
    write_conn <= head_conn;
    write_record <= head_record;
  end

  assign pop = drop || start_write || (rewrite_offer && rewrite_taken);
  assign malformed = drop;
  assign write_pending = holding;
  assign busy = head_valid || holding;

endmodule
