// Skid buffer intake with one credit counter a slice.
// The head register feeds the spine directly and the spare register catches a
// transfer that arrives while the head waits, so ready is a register and the
// port still takes one transfer a cycle. The head leaves when its slice has a
// credit and hold is low. Credits come back from the slices as one-cycle
// pulses.
module rack_intake #(
  parameter int WIDTH = 8,
  parameter int CREDITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [2:0]             in_slice,
  input  logic [WIDTH-1:0]       in_data,

  input  logic                   hold,
  input  logic [7:0]             credit_return,

  output logic [7:0]             send_valid,
  output logic                   send,

  output logic                   head_valid,
  output logic [2:0]             head_slice,
  output logic [WIDTH-1:0]       head_data,
  output logic                   spare_valid,
  output logic [2:0]             spare_slice,
  output logic [WIDTH-1:0]       spare_data,
  output logic                   push,
  output logic                   head_free,
  output logic [7:0]             holds_slice
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic                    head_load;
  logic                    spare_load;
  logic                    head_valid_next;
  logic                    spare_valid_next;
  logic [7:0][COUNT_W-1:0] credit_count;
  logic [7:0]              credit_available;
  logic                    head_clk;
  logic                    spare_clk;

  // handshakes
  assign push = in_valid && in_ready;
  assign send = head_valid && credit_available[head_slice] && !hold;
  assign send_valid = send ? (8'b1 << head_slice) : 8'b0;
  assign head_free = !head_valid || send;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && !head_free;

  // state after this edge
  always_comb begin
    head_valid_next = head_free ? (spare_valid || push) : 1'b1;
    spare_valid_next = spare_valid ? !head_free : spare_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      holds_slice <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
      // A superset of what is held after this edge is enough for a wake.
      for (int s = 0; s < 8; s++) begin
        holds_slice[s] <= (head_valid && head_slice == 3'(s))
                       || (spare_valid && spare_slice == 3'(s))
                       || (in_valid && in_slice == 3'(s));
      end
    end
  end

  // entries, clocked only when loaded
  rack_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  rack_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slice <= spare_valid ? spare_slice : in_slice;
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_slice <= in_slice;
    spare_data <= in_data;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        credit_count[s] <= COUNT_W'(CREDITS);
      end
      credit_available <= '1;
    end else begin
      for (int s = 0; s < 8; s++) begin
        case ({credit_return[s], send_valid[s]})
          2'b10: credit_count[s] <= credit_count[s] + 1'b1;
          2'b01: credit_count[s] <= credit_count[s] - 1'b1;
          default: ;
        endcase
        credit_available[s] <= (credit_count[s] > COUNT_W'(1)) || credit_return[s]
                            || (credit_count[s] == COUNT_W'(1) && !send_valid[s]);
      end
    end
  end

endmodule
