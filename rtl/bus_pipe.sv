// Display bus pipeline

module bus_pipe (
  input  logic        clk,
  input  logic [71:0] bus_in,
  output logic [71:0] bus_out
);

  logic [71:0] stage_north;
  logic [71:0] stage_south;

  // Register twice without reset so a core reset never disturbs the bus
  always_ff @(posedge clk) begin
    stage_north <= bus_in;
    stage_south <= stage_north;
  end

  assign bus_out = stage_south;

endmodule
