// Configuration requests, the slice register and the malformed-input counter
module rack_config_unit
  import rack_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic                  request_slice_reg,

  output logic                  connection_request,
  input  logic                  connection_taken,
  input  logic                  connection_done,
  input  logic [31:0]           connection_rdata,

  input  logic [2:0]            malformed_events,

  output logic                  response_valid,
  output logic [31:0]           response_rdata,
  output logic                  busy
);

  logic [15:0] malformed_count;
  logic count_clear;
  logic [1:0] increment;
  logic [16:0] sum;
  logic waiting;

  // one request is outstanding at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      connection_request <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (request_valid && !request_slice_reg) begin
        connection_request <= 1'b1;
        waiting <= 1'b1;
      end else if (connection_taken) begin
        connection_request <= 1'b0;
      end
      if (connection_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // malformed inputs, saturating
  // A write of the slice register clears the count, and malformed inputs
  // found in the same cycle are not counted.
  assign count_clear = request_valid && request_slice_reg && request_write;
  assign increment = {1'b0, malformed_events[0]} + {1'b0, malformed_events[1]} + {1'b0, malformed_events[2]};
  assign sum = {1'b0, malformed_count} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      malformed_count <= '0;
    end else if (sum[16]) begin
      malformed_count <= '1;
    end else begin
      malformed_count <= sum[15:0];
    end
  end

  // slice register reads answer at once, connection registers when the sequencer is done
  always_comb begin
    response_valid = 1'b0;
    response_rdata = '0;
    if (request_valid && request_slice_reg) begin
      response_valid = 1'b1;
      if (!request_write) begin
        response_rdata = {16'b0, malformed_count};
      end
    end else if (connection_done) begin
      response_valid = 1'b1;
      response_rdata = connection_rdata;
    end
  end

  assign busy = waiting;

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
      assert (!(request_valid && waiting)) else $error("configuration request while one is outstanding");
    end
  end

endmodule
