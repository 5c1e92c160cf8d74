// Reset from unknown state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam integer RESET_NS = 200;
  localparam integer RUN_CYCLES = 400;
  localparam integer BUS_START = 60;

  reg clk_fe = 1'b0;
  reg clk_core = 1'b0;
  reg rst_fe_n = 1'b0;
  reg rst_core_n = 1'b0;
  reg [71:0] bus_in = {72{1'bx}};
  reg [71:0] bus_history [0:1];

  wire [`SCAN_FE_CHAINS-1:0] scan_fe_out;
  wire [`SCAN_CORE_CHAINS-1:0] scan_core_out;
  wire [71:0] bus_out;
  wire [31:0] host_tx_data;
  wire [4:0] xmtr_step;
  wire host_rx_ready;
  wire host_tx_valid;
  wire host_alarm;
  wire xmtr_trigger;

  integer cycle = 0;
  integer bus_driven = -1;
  integer released = 0;

  citrine_srp dut (
    .clk_fe            (clk_fe),
    .rst_fe_n          (rst_fe_n),
    .adc_i             (10'd0),
    .adc_q             (10'd0),
    .adc_chan          (2'd0),
    .adc_valid         (1'b0),
    .scan_fe_in        ({`SCAN_FE_CHAINS{1'b0}}),
    .scan_fe_out       (scan_fe_out),
    .bus_in            (bus_in),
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

  always #5.208 clk_fe = ~clk_fe;

  initial begin
    #2.7;
    forever #6.25 clk_core = ~clk_core;
  end

  // Sample every output in the middle of each clk_core cycle
  always @(negedge clk_core) begin
    $display("sample %0d %0d %b %b %b %b %b %b %b %b %b %b %0d",
             cycle, released, host_rx_ready, host_tx_valid, host_alarm, xmtr_trigger, xmtr_step,
             scan_fe_out, scan_core_out, host_tx_data, bus_out, bus_history[1], bus_driven);
  end

  // Drive the display bus some cycles after reset and keep its history
  always @(posedge clk_core) begin
    bus_history[1] <= bus_history[0];
    bus_history[0] <= bus_in;
    if (released) cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    if (released && cycle >= BUS_START) begin
      if (bus_driven < 0) bus_driven = cycle;
      bus_in = {$urandom, $urandom, $urandom};
    end
  end

  initial begin
    $display("tb: both resets low for %0d ns from an unknown start", RESET_NS);
    #(RESET_NS);
    rst_fe_n = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    released = 1;
    $display("tb: resets released");
    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("tb: done");
    $finish;
  end

endmodule
