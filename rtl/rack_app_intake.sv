// Append port intake: skid buffer, slice decode, append credits and the ACK hold.
// An append may not overtake an ACK of its connection that was accepted in an
// earlier cycle and still waits in the ACK intake. Each append entry counts
// such ACKs when it is written and counts down as ACKs of its connection leave.
// The ACK intake sends in order, so the ACKs that were counted always leave
// before any that came later, and a later ACK never holds the append back.
module rack_app_intake
  import rack_pkg::*;
#(
  parameter int APP_W = LCONN_W + 1 + SLOT_W + REC_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  app_valid,
  output logic                  app_ready,
  input  logic [7:0]            app_conn,
  input  logic                  app_kind,
  input  logic [SLOT_W-1:0]     app_slot,
  input  logic [REC_W-1:0]      app_record,

  input  logic                  ack_send,
  input  logic                  ack_head_valid,
  input  logic [7:0]            ack_head_conn,
  input  logic                  ack_spare_valid,
  input  logic [7:0]            ack_spare_conn,

  input  logic [7:0]            credit_return,
  output logic [7:0]            send_valid,
  output logic [APP_W-1:0]      send_data,
  output logic [7:0]            holds_slice
);

  logic               push;
  logic               head_free;
  logic               head_valid;
  logic [2:0]         head_slice;
  logic               spare_valid;
  logic [2:0]         spare_slice;
  logic [APP_W-1:0]   spare_data;
  logic               unused_send;
  logic               unused_spare;

  logic [7:0]         head_conn;
  logic [7:0]         spare_conn;
  logic [1:0]         head_ahead;
  logic [1:0]         spare_ahead;
  logic [1:0]         arrival_ahead;
  logic [1:0]         head_ahead_left;
  logic [1:0]         spare_ahead_left;
  logic               hold;

  rack_intake #(
    .WIDTH(APP_W),
    .CREDITS(APP_QUEUE_DEPTH)
  ) u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(app_valid),
    .in_ready(app_ready),
    .in_slice(app_conn[2:0]),
    .in_data({app_record, app_slot, app_kind, app_conn[7:3]}),
    .hold(hold),
    .credit_return(credit_return),
    .send_valid(send_valid),
    .send(unused_send),
    .head_valid(head_valid),
    .head_slice(head_slice),
    .head_data(send_data),
    .spare_valid(spare_valid),
    .spare_slice(spare_slice),
    .spare_data(spare_data),
    .push(push),
    .head_free(head_free),
    .holds_slice(holds_slice)
  );

  assign head_conn = {send_data[LCONN_W-1:0], head_slice};
  assign spare_conn = {spare_data[LCONN_W-1:0], spare_slice};
  assign unused_spare = ^spare_data[APP_W-1:LCONN_W];

  // ACKs of the arriving append's connection that stay past this edge
  assign arrival_ahead = 2'(ack_head_valid && !ack_send && ack_head_conn == app_conn)
                       + 2'(ack_spare_valid && ack_spare_conn == app_conn);

  // counted ACKs that leave at this edge
  assign head_ahead_left = head_ahead
                         - 2'(ack_send && head_ahead != 2'd0 && ack_head_conn == head_conn);
  assign spare_ahead_left = spare_ahead
                          - 2'(ack_send && spare_ahead != 2'd0 && ack_head_conn == spare_conn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ahead <= '0;
      spare_ahead <= '0;
    end else begin
      if (head_free && spare_valid) begin
        head_ahead <= spare_ahead_left;
      end else if (head_free && push) begin
        head_ahead <= arrival_ahead;
      end else begin
        head_ahead <= head_ahead_left;
      end

      if (push && !head_free) begin
        spare_ahead <= arrival_ahead;
      end else begin
        spare_ahead <= spare_valid && !head_free ? spare_ahead_left : 2'd0;
      end
    end
  end

  assign hold = head_valid && head_ahead != 2'd0;

endmodule
