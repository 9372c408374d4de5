// Divide-by-2 with test bypass; the divided clock is defined at u_bypass/u_mux/Y
module rack_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_div,
  output logic rise_next,
  output logic fall_next
);

  logic divided;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  rack_clock_mux u_bypass (
    .clk0(divided),
    .clk1(clk),
    .sel(test_mode),
    .clk_out(clk_div)
  );

  // Phase of the next clk edge. fall_next is also high while the divider is
  // held in reset, and both are high in test mode, where the clocks are one.
  assign rise_next = test_mode || (rst_n && !divided);
  assign fall_next = test_mode || !rst_n || divided;

endmodule
