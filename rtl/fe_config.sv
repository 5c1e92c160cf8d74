// Front-end configuration with voters

module fe_config
  import citrine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_load,
  input  logic [FE_CFG_BITS-1:0] cfg_data,

  output logic [13:0]            window_len,
  output logic [12:0]            modes_threshold,
  output logic [4:0]             width_max,
  output logic [4:0]             width_min,
  output logic [12:0]            amp_threshold,
  output logic                   fe_disagree
);

  localparam logic [FE_CFG_BITS-1:0] RESET_VALUE = {14'd4800, 13'd8191, 5'd16, 5'd8, 13'd8191};

  logic [FE_CFG_BITS-1:0] value;

  // Hold the thresholds in three voted copies
  tmr_register #(
    .WIDTH       (FE_CFG_BITS),
    .RESET_VALUE (RESET_VALUE)
  ) u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable ({FE_CFG_BITS{cfg_load}}),
    .write_data   (cfg_data),
    .value        (value),
    .disagree     (fe_disagree)
  );

  assign {window_len, modes_threshold, width_max, width_min, amp_threshold} = value;

endmodule
