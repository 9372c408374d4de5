// Clock buffer that synthesis keeps, for a clock leaving the tree on its own route
module rack_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_R u_buffer (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
