// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_gated
);

  sky130_fd_sc_hd__dlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (clk_gated)
  );

endmodule
