// Newest delivered record of a step in RACK order, one register stage a level
module rack_max_tree
  import rack_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 active,

  input  logic [LANES-1:0]     in_valid,
  input  logic [TS_W-1:0]      in_ts [LANES],
  input  logic [31:0]          in_end [LANES],

  output logic                 out_valid,
  output logic [TS_W-1:0]      out_ts,
  output logic [31:0]          out_end
);

  localparam int DEPTH = $clog2(LANES);

  logic tree_clk;
  logic [LANES-2:0] node_valid;
  logic [TS_W-1:0] node_ts [LANES-1];
  logic [31:0] node_end [LANES-1];

  rack_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_mode),
    .gated_clk(tree_clk)
  );

  // level d holds LANES >> d nodes, from node LANES - (LANES >> (d-1)) on
  for (genvar d = 1; d <= DEPTH; d++) begin : g_level
    localparam int WIDTH = LANES >> d;
    localparam int BASE = LANES - (LANES >> (d - 1));
    localparam int BELOW = LANES - (LANES >> (d - 2 < 0 ? 0 : d - 2));

    for (genvar n = 0; n < WIDTH; n++) begin : g_node
      logic valid_a;
      logic valid_b;
      logic [TS_W-1:0] ts_a;
      logic [TS_W-1:0] ts_b;
      logic [31:0] end_a;
      logic [31:0] end_b;
      logic take_a;
      logic [TS_W-1:0] ts_difference;
      logic [31:0] end_difference;
      logic a_newer;

      if (d == 1) begin : g_leaf
        assign valid_a = in_valid[2*n];
        assign valid_b = in_valid[2*n+1];
        assign ts_a = in_ts[2*n];
        assign ts_b = in_ts[2*n+1];
        assign end_a = in_end[2*n];
        assign end_b = in_end[2*n+1];
      end else begin : g_inner
        assign valid_a = node_valid[BELOW + 2*n];
        assign valid_b = node_valid[BELOW + 2*n + 1];
        assign ts_a = node_ts[BELOW + 2*n];
        assign ts_b = node_ts[BELOW + 2*n + 1];
        assign end_a = node_end[BELOW + 2*n];
        assign end_b = node_end[BELOW + 2*n + 1];
      end

      // RACK order from one difference of send times; ties go to the later end sequence
      assign ts_difference = ts_a - ts_b;
      assign end_difference = end_b - end_a;
      assign a_newer = (ts_difference == '0) ? end_difference[31] : !ts_difference[TS_W-1];
      assign take_a = valid_a && (!valid_b || a_newer);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          node_valid[BASE + n] <= 1'b0;
        end else begin
          node_valid[BASE + n] <= valid_a || valid_b;
        end
      end

      always_ff @(posedge tree_clk) begin
        node_ts[BASE + n] <= take_a ? ts_a : ts_b;
        node_end[BASE + n] <= take_a ? end_a : end_b;
      end
    end
  end

  assign out_valid = node_valid[LANES-2];
  assign out_ts = node_ts[LANES-2];
  assign out_end = node_end[LANES-2];

endmodule
