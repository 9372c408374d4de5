// Ring pointers, open flags and rescan-pending bits of the 32 connections
module rack_ring_pointers
  import rack_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    append_valid,
  input  logic [LCONN_W-1:0]      append_conn,

  input  logic                    retire_valid,
  input  logic [LCONN_W-1:0]      retire_conn,
  input  logic [SLOT_W-1:0]       retire_head,
  input  logic [COUNT_W-1:0]      retire_count,

  input  logic                    open_valid,
  input  logic                    close_valid,
  input  logic [LCONN_W-1:0]      config_conn,

  input  logic                    pending_set,
  input  logic [LCONN_W-1:0]      pending_set_conn,
  input  logic                    pending_clear,
  input  logic [LCONN_W-1:0]      pending_clear_conn,

  output logic [SLOT_W-1:0]       head [LOCAL_CONNS],
  output logic [COUNT_W-1:0]      count [LOCAL_CONNS],
  output logic [LOCAL_CONNS-1:0]  open,
  output logic [LOCAL_CONNS-1:0]  pending
);

  // One retirement and one append can land in a cycle, so only two new counts are formed
  // and every connection picks one of them or holds.
  logic [COUNT_W-1:0] retire_next;
  logic [COUNT_W-1:0] append_next;
  logic same_conn;

  assign same_conn = append_valid && (append_conn == retire_conn);
  assign retire_next = count[retire_conn] - retire_count + COUNT_W'(same_conn);
  assign append_next = count[append_conn] + COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      pending <= '0;
      for (int c = 0; c < LOCAL_CONNS; c++) begin
        head[c] <= '0;
        count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < LOCAL_CONNS; c++) begin
        if ((open_valid || close_valid) && (config_conn == LCONN_W'(c))) begin
          head[c] <= '0;
          count[c] <= '0;
          open[c] <= open_valid;
        end else if (retire_valid && (retire_conn == LCONN_W'(c))) begin
          head[c] <= retire_head;
          count[c] <= retire_next;
        end else if (append_valid && (append_conn == LCONN_W'(c))) begin
          count[c] <= append_next;
        end

        if ((open_valid || close_valid) && (config_conn == LCONN_W'(c))) begin
          pending[c] <= 1'b0;
        end else if (pending_set && (pending_set_conn == LCONN_W'(c))) begin
          pending[c] <= 1'b1;
        end else if (pending_clear && (pending_clear_conn == LCONN_W'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Checks start once a reset has been seen, because until then the state and
  // the registered reset may hold their power-up values. The flag serves the
  // checks alone and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an append never lands on a connection that is being opened or closed
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(append_valid && (open_valid || close_valid) && (append_conn == config_conn)))
        else $error("append during open or close of connection %0d", append_conn);
    end
  end

endmodule
