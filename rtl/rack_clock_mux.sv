// Static clock select: clk1 when sel is high, else clk0
module rack_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk1),
    .A2(sel),
    .B1(clk0),
    .B2(sel_n),
    .Y(clk_out)
  );

endmodule
