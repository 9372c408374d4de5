// Reset synchronizer: asserts with arst_n, releases on the clock, bypassed in test mode
module rack_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan bypass, built from cells so that synthesis adds no consensus term: with one, the raw
  // reset would reach the output in functional mode and look like an unsynchronized crossing.
  logic test_mode_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(arst_n),
    .A2(test_mode),
    .B1(stage[STAGES-1]),
    .B2(test_mode_n),
    .Y(rst_n)
  );

endmodule
