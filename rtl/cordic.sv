// Magnitude and phase CORDIC

module cordic (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic [1:0]  sample_chan,

  output logic        polar_valid,
  output logic [1:0]  polar_chan,
  output logic [10:0] polar_magnitude,
  output logic [9:0]  polar_phase
);

  localparam int ITERATIONS = 10;

  // Look up atan(2^-n) in 16384 counts a turn
  function automatic logic [13:0] angle(input int n);
    case (n)
      0: angle = 14'd2048;
      1: angle = 14'd1209;
      2: angle = 14'd639;
      3: angle = 14'd324;
      4: angle = 14'd163;
      5: angle = 14'd81;
      6: angle = 14'd41;
      7: angle = 14'd20;
      8: angle = 14'd10;
      default: angle = 14'd5;
    endcase
  endfunction

  // Stage 0 holds the pre-rotated sample, stage n the result of iteration n-1
  logic signed [12:0] x [ITERATIONS+1];
  logic signed [12:0] y [ITERATIONS+1];
  logic [13:0]        z [ITERATIONS+1];
  logic [1:0]         chan [ITERATIONS+1];
  logic               valid [ITERATIONS+1];

  logic signed [12:0] in_i;
  logic signed [12:0] in_q;

  assign in_i = 13'(signed'(sample_i));
  assign in_q = 13'(signed'(sample_q));

  // Rotate the left half-plane by half a turn
  always_ff @(posedge clk) begin
    if (in_i < 0) begin
      x[0] <= -in_i;
      y[0] <= -in_q;
      z[0] <= 14'd8192;
    end else begin
      x[0] <= in_i;
      y[0] <= in_q;
      z[0] <= 14'd0;
    end
    chan[0] <= sample_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= sample_valid;
    end
  end

  // Drive y towards zero, one iteration per stage
  for (genvar n = 0; n < ITERATIONS; n++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!y[n][12]) begin
        x[n+1] <= x[n] + (y[n] >>> n);
        y[n+1] <= y[n] - (x[n] >>> n);
        z[n+1] <= z[n] + angle(n);
      end else begin
        x[n+1] <= x[n] - (y[n] >>> n);
        y[n+1] <= y[n] + (x[n] >>> n);
        z[n+1] <= z[n] - angle(n);
      end
      chan[n+1] <= chan[n];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[n+1] <= 1'b0;
      end else begin
        valid[n+1] <= valid[n];
      end
    end
  end

  assign polar_valid = valid[ITERATIONS];
  assign polar_chan = chan[ITERATIONS];
  assign polar_magnitude = x[ITERATIONS][10:0];
  assign polar_phase = z[ITERATIONS][13:4];

endmodule
