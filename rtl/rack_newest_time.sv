// Newest send time of each connection, from its applied appends and rewrites
//
// A rewrite leaves the append queue when the sequencer takes it but writes its record only
// at the end of its pass 2, so an append queued behind it can be written first. A rewrite
// therefore updates the newest send time only when no append of its connection was written
// since it was taken, which keeps the order in which the transmit engine gave them.
module rack_newest_time
  import rack_pkg::*;
(
  input  logic                  clk,

  input  logic                  append_valid,
  input  logic [LCONN_W-1:0]    append_conn,
  input  logic                  rewrite_taken,
  input  logic [LCONN_W-1:0]    rewrite_taken_conn,
  input  logic                  rewrite_valid,
  input  logic [LCONN_W-1:0]    rewrite_conn,
  input  logic [TS_W-1:0]       write_time,

  input  logic [LCONN_W-1:0]    read_conn,
  output logic [NEWEST_W-1:0]   read_time
);

  logic [NEWEST_W-1:0] newest [LOCAL_CONNS];
  logic [LOCAL_CONNS-1:0] overtaken;
  logic write_valid;
  logic [LCONN_W-1:0] write_conn;

  // appends written after a rewrite was taken
  // Only one rewrite of a connection is in flight, and an append written in the cycle that
  // its connection's rewrite is taken was queued ahead of that rewrite.
  always_ff @(posedge clk) begin
    for (int c = 0; c < LOCAL_CONNS; c++) begin
      if (rewrite_taken && (rewrite_taken_conn == LCONN_W'(c))) begin
        overtaken[c] <= 1'b0;
      end else if (append_valid && (append_conn == LCONN_W'(c))) begin
        overtaken[c] <= 1'b1;
      end
    end
  end

  assign write_valid = append_valid || (rewrite_valid && !overtaken[rewrite_conn]);
  assign write_conn = rewrite_valid ? rewrite_conn : append_conn;

  // No reset and no clearing on open. An opened ring is empty and its RACK time invalid, and
  // the first applied append writes the entry before any send time is judged against it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < LOCAL_CONNS; c++) begin
      if (write_valid && (write_conn == LCONN_W'(c))) begin
        newest[c] <= write_time[TS_W-1:NEWEST_LSB];
      end
    end
  end

  assign read_time = newest[read_conn];

endmodule
