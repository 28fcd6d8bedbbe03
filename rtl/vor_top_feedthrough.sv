// Stream-output flop at the south edge under one slice
module vor_top_feedthrough import vor_pkg::*; (
  input  logic            clk,
  input  logic [FT_W-1:0] ft_in,
  output logic [FT_W-1:0] so_out
);

  always_ff @(posedge clk)
    so_out <= ft_in;

endmodule
