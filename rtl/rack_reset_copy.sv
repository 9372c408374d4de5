// Reset copy: a synchronized reset taken again on flip-flops of its own domain.
// The copy asserts and releases on the clock, so every flip-flop behind it sees the reset
// on the same edge. Only clear_n empties it without an edge, for loss of lock, when the lock
// gate has stopped the clock. In test mode the copy is bypassed and passes rst_n through.
module rack_reset_copy #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_copy
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage[0] <= rst_n;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // scan bypass, from cells for the same reason as in rack_reset_sync
  logic test_mode_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(rst_n),
    .A2(test_mode),
    .B1(stage[STAGES-1]),
    .B2(test_mode_n),
    .Y(rst_n_copy)
  );

endmodule
