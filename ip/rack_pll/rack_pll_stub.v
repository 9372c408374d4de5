// Port view of the rack_pll macro for synthesis
module rack_pll (
  input  wire REF,
  input  wire EN,
  output wire CLK,
  output wire LOCK
);
endmodule
