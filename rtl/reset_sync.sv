// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] release_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Pass the pin in test mode so that shifted data never resets the domain
  assign rst_n = scan_mode ? rst_pin_n : release_stage[1];

endmodule
