// ACK port intake: skid buffer, slice decode and ACK credits
module rack_ack_intake
  import rack_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    ack_valid,
  output logic                    ack_ready,
  input  logic [ACK_W-1:0]        ack_desc,

  input  logic [7:0]              credit_return,
  output logic [7:0]              send_valid,
  output logic [SACK_W-1:0]       send_desc,

  output logic                    send,
  output logic                    head_valid,
  output logic [7:0]              head_conn,
  output logic                    spare_valid,
  output logic [7:0]              spare_conn,
  output logic [7:0]              holds_slice
);

  logic [SACK_W-1:0]  slice_desc;
  logic [2:0]         head_slice;
  logic [2:0]         spare_slice;
  logic [SACK_W-1:0]  spare_desc;
  logic               unused_push;
  logic               unused_head_free;
  logic               unused_reserved;
  logic               unused_spare;

  // slice format, without conn[2:0]
  assign slice_desc[SACK_CONN_LSB +: LCONN_W] = ack_desc[ACK_CONN_LSB + 3 +: LCONN_W];
  assign slice_desc[SACK_CUM_LSB +: 32] = ack_desc[ACK_CUM_LSB +: 32];
  assign slice_desc[SACK_COUNT_LSB +: 3] = ack_desc[ACK_COUNT_LSB +: 3];
  assign slice_desc[SACK_BLOCK_LSB +: 256] = ack_desc[ACK_BLOCK_LSB +: 256];
  assign slice_desc[SACK_DSACK] = ack_desc[ACK_DSACK];

  // bits [319:300] are reserved and never read
  assign unused_reserved = ^ack_desc[ACK_W-1:ACK_DSACK+1];

  rack_intake #(
    .WIDTH(SACK_W),
    .CREDITS(ACK_QUEUE_DEPTH)
  ) u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(ack_valid),
    .in_ready(ack_ready),
    .in_slice(ack_desc[ACK_CONN_LSB +: 3]),
    .in_data(slice_desc),
    .hold(1'b0),
    .credit_return(credit_return),
    .send_valid(send_valid),
    .send(send),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_data(send_desc),
    .spare_valid(spare_valid),
    .spare_slice(spare_slice),
    .spare_data(spare_desc),
    .push(unused_push),
    .head_free(unused_head_free),
    .holds_slice(holds_slice)
  );

  // connections still waiting here, for the append hold
  assign head_conn = {send_desc[SACK_CONN_LSB +: LCONN_W], head_slice};
  assign spare_conn = {spare_desc[SACK_CONN_LSB +: LCONN_W], spare_slice};
  assign unused_spare = ^spare_desc[SACK_W-1:LCONN_W];

endmodule
