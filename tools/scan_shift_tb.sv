// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer FE = `SCAN_FE_CHAINS;
  localparam integer CORE = `SCAN_CORE_CHAINS;
  localparam integer LENGTH = `STREAM_LENGTH;
  localparam real SCAN_HALF = 20.0;

  reg clk_fe = 1'b0;
  reg clk_core = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_fe_n = 1'b0;
  reg rst_core_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [FE-1:0] scan_fe_in = {FE{1'b0}};
  reg [CORE-1:0] scan_core_in = {CORE{1'b0}};
  reg [FE+CORE-1:0] stream [0:LENGTH-1];

  wire [FE-1:0] scan_fe_out;
  wire [CORE-1:0] scan_core_out;
  wire [71:0] bus_out;
  wire [31:0] host_tx_data;
  wire [4:0] xmtr_step;
  wire host_rx_ready;
  wire host_tx_valid;
  wire host_alarm;
  wire xmtr_trigger;

  integer cycle;

  citrine_srp dut (
    .clk_fe            (clk_fe),
    .rst_fe_n          (rst_fe_n),
    .adc_i             (10'd0),
    .adc_q             (10'd0),
    .adc_chan          (2'd0),
    .adc_valid         (1'b0),
    .scan_fe_in        (scan_fe_in),
    .scan_fe_out       (scan_fe_out),
    .bus_in            (72'd0),
    .bus_out           (bus_out),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_trigger_fe   (1'b0),
    .scan_trigger_core (1'b0),
    .scan_core_in      (scan_core_in),
    .scan_core_out     (scan_core_out),
    .host_rx_data      (32'd0),
    .host_rx_valid     (1'b0),
    .host_rx_ready     (host_rx_ready),
    .host_tx_data      (host_tx_data),
    .host_tx_valid     (host_tx_valid),
    .host_tx_ready     (1'b1),
    .host_alarm        (host_alarm),
    .xmtr_step         (xmtr_step),
    .xmtr_trigger      (xmtr_trigger)
  );

  // Functional clocks keep running, blocked by the controllers in test mode
  always #5.208 clk_fe = ~clk_fe;

  initial begin
    #2.7;
    forever #6.25 clk_core = ~clk_core;
  end

  initial begin
    $readmemb("stream.txt", stream);

    // Reset the controllers, then enter shift with scan_clk low
    #200;
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    #200;
    scan_mode = 1'b1;
    #100;
    scan_en = 1'b1;
    #100;
    $display("tb: shifting %0d cycles through %0d clk_fe and %0d clk_core chains", LENGTH, FE, CORE);

    // Apply each bit in the low phase and sample the outputs before the rising edge
    for (cycle = 0; cycle < LENGTH; cycle = cycle + 1) begin
      #5 {scan_core_in, scan_fe_in} = stream[cycle];
      #(SCAN_HALF - 6);
      $display("out %0d %b %b", cycle, scan_core_out, scan_fe_out);
      #1 scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    $display("tb: done");
    $finish;
  end

endmodule
