// Whisper-shout interrogation sequencer

module interrogation_sequencer
  import citrine_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  config_t    cfg,

  // Window processing state from list_writer
  input  logic       windows_idle,

  // Interrogation outputs
  output logic       marker_send,
  output logic [4:0] xmtr_step,
  output logic       xmtr_trigger,

  // Scan end, once the last window is processed
  output logic       scan_end
);

  localparam logic [23:0] RUN_START_DELAY = 24'd14;

  logic        run_seen;
  logic        scan_armed;
  logic        scan_active;
  logic [23:0] scan_countdown;
  logic [19:0] step_countdown;
  logic        scan_expired;
  logic        step_expired;
  logic [4:0]  steps_left;
  logic [5:0]  power;
  logic [1:0]  end_holdoff;
  logic [23:0] period_less_one;
  logic [19:0] interval_less_one;
  logic [4:0]  steps_per_scan;
  logic [5:0]  power_sum;

  logic        run_rise;
  logic        scan_start;
  logic        step_due;
  logic        fire;
  logic        finish_scan;

  // Register the configured periods less one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_less_one <= '0;
      interval_less_one <= '0;
      steps_per_scan <= '0;
    end else begin
      period_less_one <= cfg.scan_period - 24'd1;
      interval_less_one <= cfg.step_interval - 20'd1;
      steps_per_scan <= (cfg.scan_steps == 4'd0) ? 5'd16 : {1'b0, cfg.scan_steps};
    end
  end

  // Start a scan when its period has run out and the previous scan has ended
  assign run_rise = cfg.run & ~run_seen;
  assign scan_start = cfg.run & scan_armed & ~run_rise & scan_expired & ~scan_active;
  assign step_due = cfg.run & scan_active & (steps_left != 5'd0) & step_expired;
  assign fire = scan_start | step_due;

  // End the scan once no step is left and every window is processed
  assign finish_scan = scan_active & ~scan_start & ((steps_left == 5'd0) | ~cfg.run) & (end_holdoff == 2'd0) & windows_idle;

  // Saturate the step power at 31
  assign power_sum = power + {1'b0, cfg.step_power_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      scan_armed <= 1'b0;
      scan_active <= 1'b0;
      scan_countdown <= '0;
      step_countdown <= '0;
      scan_expired <= 1'b0;
      step_expired <= 1'b0;
      steps_left <= '0;
      power <= '0;
      end_holdoff <= '0;
    end else begin
      run_seen <= cfg.run;

      // Scan timing, with the zero flag registered beside each counter
      if (run_rise) begin
        scan_armed <= 1'b1;
        scan_countdown <= RUN_START_DELAY;
        scan_expired <= 1'b0;
      end else if (!cfg.run) begin
        scan_armed <= 1'b0;
      end else if (scan_start) begin
        scan_countdown <= period_less_one;
        scan_expired <= period_less_one == 24'd0;
      end else if (!scan_expired) begin
        scan_countdown <= scan_countdown - 24'd1;
        scan_expired <= scan_countdown == 24'd1;
      end

      // Step timing and power
      if (scan_start) begin
        scan_active <= 1'b1;
        steps_left <= steps_per_scan - 5'd1;
        step_countdown <= interval_less_one;
        step_expired <= interval_less_one == 20'd0;
        power <= (cfg.step_power_first + cfg.step_power_increment > 6'd31) ? 6'd31 : {1'b0, cfg.step_power_first} + {1'b0, cfg.step_power_increment};
      end else if (step_due) begin
        steps_left <= steps_left - 5'd1;
        step_countdown <= interval_less_one;
        step_expired <= interval_less_one == 20'd0;
        power <= (power_sum > 6'd31) ? 6'd31 : power_sum;
      end else if (!step_expired) begin
        step_countdown <= step_countdown - 20'd1;
        step_expired <= step_countdown == 20'd1;
      end

      // Steps that clearing run stopped never resume
      if (!cfg.run) begin
        steps_left <= '0;
      end

      // Wait two cycles after a step so that list_writer shows the new window
      if (fire) begin
        end_holdoff <= 2'd2;
      end else if (end_holdoff != 2'd0) begin
        end_holdoff <= end_holdoff - 2'd1;
      end

      if (finish_scan) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_send <= 1'b0;
      xmtr_trigger <= 1'b0;
      xmtr_step <= '0;
      scan_end <= 1'b0;
    end else begin
      marker_send <= fire;
      xmtr_trigger <= fire;
      scan_end <= finish_scan;
      if (scan_start) begin
        xmtr_step <= cfg.step_power_first;
      end else if (step_due) begin
        xmtr_step <= power[4:0];
      end
    end
  end

endmodule
