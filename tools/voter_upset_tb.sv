// Voter upset testbench

`timescale 1ns/1ps

module voter_upset_tb;

  reg clk_fe = 1'b0;
  reg clk_core = 1'b0;
  reg rst_fe_n = 1'b0;
  reg rst_core_n = 1'b0;
  reg [31:0] host_rx_data = 32'd0;
  reg host_rx_valid = 1'b0;

  wire [`SCAN_FE_CHAINS-1:0] scan_fe_out;
  wire [`SCAN_CORE_CHAINS-1:0] scan_core_out;
  wire [71:0] bus_out;
  wire [31:0] host_tx_data;
  wire [4:0] xmtr_step;
  wire host_rx_ready;
  wire host_tx_valid;
  wire host_alarm;
  wire xmtr_trigger;

  integer failures = 0;
  integer cycles;
  reg expected;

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
    .scan_clk          (1'b0),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_trigger_fe   (1'b0),
    .scan_trigger_core (1'b0),
    .scan_core_in      ({`SCAN_CORE_CHAINS{1'b0}}),
    .scan_core_out     (scan_core_out),
    .host_rx_data      (host_rx_data),
    .host_rx_valid     (host_rx_valid),
    .host_rx_ready     (host_rx_ready),
    .host_tx_data      (host_tx_data),
    .host_tx_valid     (host_tx_valid),
    .host_tx_ready     (1'b1),
    .host_alarm        (host_alarm),
    .xmtr_step         (xmtr_step),
    .xmtr_trigger      (xmtr_trigger)
  );

  always #5.208 clk_fe = ~clk_fe;

  initial begin
    #3.1;
    forever #6.25 clk_core = ~clk_core;
  end

  task automatic fail(input [8*96-1:0] text);
    failures = failures + 1;
    $display("tb: fail %0s at %0.3f ns", text, $realtime);
  endtask

  // Send one host word, holding it until it is taken
  task automatic send_word(input [31:0] word);
    @(negedge clk_core);
    host_rx_data = word;
    host_rx_valid = 1'b1;
    @(posedge clk_core);
    while (host_rx_ready !== 1'b1) @(posedge clk_core);
    #1 host_rx_valid = 1'b0;
  endtask

  // Wait for host_alarm to reach a level
  task automatic wait_alarm(input level, input integer limit, output integer taken);
    taken = 0;
    while (host_alarm !== level && taken < limit) begin
      @(posedge clk_core);
      #2;
      taken = taken + 1;
    end
  endtask

  // Clear the alarm with an ALARM_CLEAR packet and check that it stays clear
  task automatic clear_alarm;
    send_word(`CLEAR_HEADER);
    send_word(`CLEAR_CRC);
    wait_alarm(1'b0, 40, cycles);
    if (host_alarm !== 1'b0) fail("host_alarm not cleared by ALARM_CLEAR");
    else $display("tb: alarm cleared %0d clk_core cycles after the CRC word", cycles);
    repeat (20) @(posedge clk_core);
    #2;
    if (host_alarm !== 1'b0) fail("host_alarm set again after ALARM_CLEAR");
  endtask

  initial begin
    $display("tb: reset");
    #200;
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (150) @(posedge clk_core);
    #2;
    if (host_alarm !== 1'b0) fail("host_alarm not low after reset");

    `include "upsets.vh"

    $display("tb: done, %0d failures", failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(`TIME_LIMIT);
    $display("tb: fail watchdog expired");
    $display("tb: done, %0d failures", failures + 1);
    $finish;
  end

endmodule
