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

  // scan bypass
  assign rst_n = test_mode ? arst_n : stage[STAGES-1];

endmodule
