// Newest send time of each connection, from its applied appends and rewrites
module rack_newest_time
  import rack_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_valid,
  input  logic [LCONN_W-1:0]    write_conn,
  input  logic [TS_W-1:0]       write_time,

  input  logic [LCONN_W-1:0]    read_conn,
  output logic [NEWEST_W-1:0]   read_time
);

  logic [NEWEST_W-1:0] newest [LOCAL_CONNS];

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
