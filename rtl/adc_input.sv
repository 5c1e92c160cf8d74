// ADC input registers and channel order check

module adc_input (
  input  logic       clk,
  input  logic       rst_n,

  // ADC pins
  input  logic [9:0] adc_i,
  input  logic [9:0] adc_q,
  input  logic [1:0] adc_chan,
  input  logic       adc_valid,

  // Samples in channel order
  output logic       sample_valid,
  output logic [9:0] sample_i,
  output logic [9:0] sample_q,
  output logic [1:0] sample_chan,
  output logic       sample_set_done,
  output logic       order_error
);

  logic [9:0] pin_i;
  logic [9:0] pin_q;
  logic [1:0] pin_chan;
  logic       pin_valid;
  logic [1:0] expected_chan;
  logic       in_order;
  logic       accept;
  logic       mismatch;

  // Register the pins
  always_ff @(posedge clk) begin
    pin_i <= adc_i;
    pin_q <= adc_q;
    pin_chan <= adc_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= adc_valid;
    end
  end

  // Check the channel order
  // A channel 0 always starts a new set, so a set broken by an early channel 0
  // loses only its partial samples and the new set is kept.
  assign accept = pin_valid && (pin_chan == 2'd0 || (in_order && pin_chan == expected_chan));
  assign mismatch = pin_valid && in_order && pin_chan != expected_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_chan <= 2'd0;
      in_order <= 1'b1;
    end else if (accept) begin
      expected_chan <= pin_chan + 2'd1;
      in_order <= 1'b1;
    end else if (mismatch) begin
      expected_chan <= 2'd0;
      in_order <= 1'b0;
    end
  end

  assign sample_valid = accept;
  assign sample_i = pin_i;
  assign sample_q = pin_q;
  assign sample_chan = pin_chan;
  assign sample_set_done = accept && pin_chan == 2'd3;
  assign order_error = mismatch;

endmodule
