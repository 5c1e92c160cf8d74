// Pulse detector on the summed magnitude

module pulse_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // Thresholds
  input  logic [12:0] amp_threshold,
  input  logic [4:0]  width_min,
  input  logic [4:0]  width_max,

  // CORDIC output
  input  logic        polar_valid,
  input  logic [1:0]  polar_chan,
  input  logic [10:0] polar_magnitude,
  input  logic [9:0]  polar_phase,

  // Window flags of the current tick
  input  logic [13:0] tick_rel,
  input  logic        tick_in_window,
  input  logic        tick_window_end,

  // Summed magnitude per tick
  output logic        tick_sum_valid,
  output logic [12:0] tick_sum,

  // Accepted pulses and the end of the window, in order
  output logic        detected_valid,
  output logic [13:0] detected_time,
  output logic [4:0]  detected_width,
  output logic [5:0]  detected_amplitude,
  output logic [15:0] detected_east_west,
  output logic [15:0] detected_north_south,
  output logic        detected_window_end
);

  logic [12:0] partial_sum;
  logic [9:0]  phase_north;
  logic [9:0]  phase_east;
  logic [9:0]  diff_north_south;

  logic        tick_stage1;
  logic [12:0] sum_stage1;
  logic [9:0]  east_west_stage1;
  logic [9:0]  north_south_stage1;

  logic        tick_stage2;
  logic        above_stage2;
  logic [12:0] sum_stage2;
  logic [9:0]  east_west_stage2;
  logic [9:0]  north_south_stage2;

  logic        above_previous;
  logic        tracking;
  logic [13:0] pulse_time;
  logic [4:0]  pulse_width;
  logic [12:0] pulse_peak;
  logic [15:0] east_west_acc;
  logic [15:0] north_south_acc;
  logic        pulse_starts;
  logic        pulse_grows;
  logic        pulse_ends;
  logic        width_ok;

  // Sum the four magnitudes and difference opposite phases of one set
  // Channels arrive in order 0 to 3 because the input drops broken sets.
  always_ff @(posedge clk) begin
    if (polar_valid) begin
      case (polar_chan)
        2'd0: begin
          partial_sum <= 13'(polar_magnitude);
          phase_north <= polar_phase;
        end
        2'd1: begin
          partial_sum <= partial_sum + 13'(polar_magnitude);
          phase_east <= polar_phase;
        end
        2'd2: begin
          partial_sum <= partial_sum + 13'(polar_magnitude);
          diff_north_south <= phase_north - polar_phase;
        end
        default: begin
          sum_stage1 <= partial_sum + 13'(polar_magnitude);
          east_west_stage1 <= phase_east - polar_phase;
          north_south_stage1 <= diff_north_south;
        end
      endcase
    end
  end

  // Compare against the threshold
  always_ff @(posedge clk) begin
    above_stage2 <= sum_stage1 >= amp_threshold;
    sum_stage2 <= sum_stage1;
    east_west_stage2 <= east_west_stage1;
    north_south_stage2 <= north_south_stage1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_stage1 <= 1'b0;
      tick_stage2 <= 1'b0;
    end else begin
      tick_stage1 <= polar_valid && polar_chan == 2'd3;
      tick_stage2 <= tick_stage1;
    end
  end

  assign tick_sum_valid = tick_stage1;
  assign tick_sum = sum_stage1;

  // Track one pulse per tick
  // At the window limit the pulse in progress is dropped before this tick is
  // looked at, so a pulse that ends on that tick is dropped as well.
  assign pulse_starts = above_stage2 && !above_previous && tick_in_window && !tick_window_end;
  assign pulse_grows = above_stage2 && tracking && !tick_window_end;
  assign pulse_ends = !above_stage2 && tracking && !tick_window_end;
  assign width_ok = pulse_width >= width_min && pulse_width <= width_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_previous <= 1'b0;
      tracking <= 1'b0;
      pulse_time <= '0;
      pulse_width <= '0;
      detected_valid <= 1'b0;
      detected_window_end <= 1'b0;
    end else begin
      detected_valid <= 1'b0;
      detected_window_end <= 1'b0;
      if (tick_stage2) begin
        above_previous <= above_stage2;
        if (core_in_reset) begin
          tracking <= 1'b0;
        end else if (tick_window_end) begin
          tracking <= 1'b0;
          detected_window_end <= 1'b1;
        end else if (pulse_starts) begin
          tracking <= 1'b1;
          pulse_time <= tick_rel;
          pulse_width <= 5'd1;
        end else if (pulse_grows) begin
          if (pulse_width != 5'd31) begin
            pulse_width <= pulse_width + 5'd1;
          end
        end else if (pulse_ends) begin
          tracking <= 1'b0;
          detected_valid <= width_ok;
        end
      end else if (core_in_reset) begin
        tracking <= 1'b0;
      end
    end
  end

  // Accumulate peak and phase differences over the pulse
  always_ff @(posedge clk) begin
    if (tick_stage2 && pulse_starts) begin
      pulse_peak <= sum_stage2;
      east_west_acc <= 16'(signed'(east_west_stage2));
      north_south_acc <= 16'(signed'(north_south_stage2));
    end else if (tick_stage2 && pulse_grows) begin
      if (sum_stage2 > pulse_peak) begin
        pulse_peak <= sum_stage2;
      end
      east_west_acc <= east_west_acc + 16'(signed'(east_west_stage2));
      north_south_acc <= north_south_acc + 16'(signed'(north_south_stage2));
    end
  end

  // The record stays in the pulse registers until the next leading edge
  assign detected_time = pulse_time;
  assign detected_width = pulse_width;
  assign detected_amplitude = pulse_peak[12:7];
  assign detected_east_west = east_west_acc;
  assign detected_north_south = north_south_acc;

endmodule
