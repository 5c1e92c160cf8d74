// Clock controller testbench

`timescale 1ns/1ps

module controller_tb;

  localparam real FE_HALF = 5.208;
  localparam real CORE_HALF = 6.25;
  localparam real SCAN_HALF = 20.0;
  localparam real FE_PERIOD = 2.0 * FE_HALF;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;

  reg clk_fe = 1'b0;
  reg clk_core = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_fe_n = 1'b0;
  reg rst_core_n = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg scan_trigger_fe = 1'b0;
  reg scan_trigger_core = 1'b0;

  wire [`SCAN_FE_CHAINS-1:0] scan_fe_out;
  wire [`SCAN_CORE_CHAINS-1:0] scan_core_out;
  wire [71:0] bus_out;
  wire [31:0] host_tx_data;
  wire [4:0] xmtr_step;
  wire host_rx_ready;
  wire host_tx_valid;
  wire host_alarm;
  wire xmtr_trigger;

  integer seed = 1;
  integer phase_seed;
  real fe_offset;
  real core_offset;
  integer step;

  citrine_srp dut (
    .clk_fe            (clk_fe),
    .rst_fe_n          (rst_fe_n),
    .adc_i             (10'd0),
    .adc_q             (10'd0),
    .adc_chan          (2'd0),
    .adc_valid         (1'b0),
    .scan_fe_in        ({`SCAN_FE_CHAINS{1'b0}}),
    .scan_fe_out       (scan_fe_out),
    .bus_in            (72'd0),
    .bus_out           (bus_out),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_trigger_fe   (scan_trigger_fe),
    .scan_trigger_core (scan_trigger_core),
    .scan_core_in      ({`SCAN_CORE_CHAINS{1'b0}}),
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

  // Probe the controller outputs and burst state
  wire fe_clock;
  wire core_clock;
  wire fe_burst;
  wire fe_trigger_rise;
  wire core_burst;
  wire core_trigger_rise;
  `include "probes.vh"

  // Log each synchronized trigger edge with the burst state it meets
  always @(posedge clk_fe) if (fe_trigger_rise === 1'b1) $display("rise fe %b %0.3f", fe_burst, $realtime);
  always @(posedge clk_core) if (core_trigger_rise === 1'b1) $display("rise core %b %0.3f", core_burst, $realtime);

  // Log every change of the controller outputs
  always @(fe_clock) $display("edge fe %b %0.3f", fe_clock, $realtime);
  always @(core_clock) $display("edge core %b %0.3f", core_clock, $realtime);

  // Run the functional clocks from seed-dependent phases
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    phase_seed = seed;
    fe_offset = ($urandom(phase_seed) % 1000) * FE_PERIOD / 1000.0;
    core_offset = ($urandom(phase_seed) % 1000) * CORE_PERIOD / 1000.0;
    #(fe_offset);
    forever #(FE_HALF) clk_fe = ~clk_fe;
  end

  initial begin
    #(core_offset + 0.001);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  task automatic mark(input [8*32-1:0] label);
    $display("mark %0s %0.3f", label, $realtime);
  endtask

  task automatic scan_cycles(input integer count);
    repeat (count) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  // Wait a time that does not line up with either clock
  task automatic skew_wait(input real base);
    #(base + ($urandom % 997) / 97.0);
  endtask

  initial begin
    #1;
    $display("tb: seed %0d, clk_fe phase %0.3f ns, clk_core phase %0.3f ns", seed, fe_offset, core_offset);

    // Reset in functional mode
    mark("reset");
    #200;
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    skew_wait(100);
    mark("func");
    #1000;

    // Enter test mode with scan_en low
    mark("enter_test");
    scan_mode = 1'b1;
    skew_wait(100);
    mark("capture_idle");
    #300;

    // Shift with the tester holding scan_clk low around scan_en changes
    mark("shift_1");
    scan_en = 1'b1;
    #30;
    scan_cycles(16);
    #30;

    // Trigger the front end 10 ns after scan_en falls, scan_clk stopped
    mark("late_trigger_fe");
    scan_en = 1'b0;
    #10 scan_trigger_fe = 1'b1;
    #600 scan_trigger_fe = 1'b0;
    #200;

    // Trigger the core alone
    mark("trigger_core");
    skew_wait(0);
    scan_trigger_core = 1'b1;
    #600 scan_trigger_core = 1'b0;
    #200;

    // Toggle scan_clk in capture, which must not reach either tree
    mark("scan_clk_in_capture");
    scan_cycles(8);
    #100;

    // Send a second trigger edge at offsets across the first burst
    for (step = 0; step < 17; step = step + 1) begin
      mark({"burst_fe_", 8'h61 + step[7:0]});
      scan_trigger_fe = 1'b1;
      #((1.0 + 0.25 * step) * FE_HALF) scan_trigger_fe = 1'b0;
      #((1.0 + 0.25 * step) * FE_HALF) scan_trigger_fe = 1'b1;
      #600 scan_trigger_fe = 1'b0;
      #300;
    end
    for (step = 0; step < 17; step = step + 1) begin
      mark({"burst_core_", 8'h61 + step[7:0]});
      scan_trigger_core = 1'b1;
      #((1.0 + 0.25 * step) * CORE_HALF) scan_trigger_core = 1'b0;
      #((1.0 + 0.25 * step) * CORE_HALF) scan_trigger_core = 1'b1;
      #600 scan_trigger_core = 1'b0;
      #300;
    end

    // Shift again with an early front-end trigger that must wait for capture
    mark("shift_2");
    scan_en = 1'b1;
    #30;
    scan_cycles(8);
    scan_trigger_fe = 1'b1;
    scan_cycles(8);
    #30;

    // Leave shift, then trigger the core 10 ns later
    mark("capture_after_shift_2");
    scan_en = 1'b0;
    #10 scan_trigger_core = 1'b1;
    #600;
    scan_trigger_fe = 1'b0;
    scan_trigger_core = 1'b0;
    #200;

    // Return to functional mode
    mark("leave_test");
    skew_wait(0);
    scan_mode = 1'b0;
    skew_wait(100);
    mark("func_again");
    #1000;
    mark("end");
    $finish;
  end

endmodule
