// Mode S preamble detector and bit slicer

module modes_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  input  logic [12:0]  modes_threshold,

  // Summed magnitude per tick
  input  logic         tick_sum_valid,
  input  logic [12:0]  tick_sum,

  // Window flags of the current tick
  input  logic [13:0]  tick_t0_rel,
  input  logic         tick_t0_in_window,
  input  logic         tick_t0_final,
  input  logic         window_start,
  input  logic         modes_end_permit,

  // Pushed pulses, for the bearing of the first preamble pulse
  input  logic         pulse_push,
  input  logic [31:0]  pulse_entry,

  // Mode S FIFO
  output logic         modes_push,
  output logic         modes_end,
  output logic [158:0] modes_entry,
  input  logic         modes_full
);

  localparam int HISTORY = 192;
  localparam int SPANS = 7;
  localparam int RECENT_PULSES = 8;
  localparam logic [24:0] POLYNOMIAL = 25'h1FFF409;

  localparam int PULSE_SPANS = 4;

  // List the preamble spans [first, last) in ticks from t0, four pulses then three quiet gaps
  function automatic int span_first(input int s);
    case (s)
      0: span_first = 0;
      1: span_first = 24;
      2: span_first = 84;
      3: span_first = 108;
      4: span_first = 13;
      5: span_first = 37;
      default: span_first = 121;
    endcase
  endfunction

  function automatic int span_last(input int s);
    case (s)
      0: span_last = 12;
      1: span_last = 36;
      2: span_last = 96;
      3: span_last = 120;
      4: span_last = 23;
      5: span_last = 83;
      default: span_last = 191;
    endcase
  endfunction

  logic               tick_stage2;
  logic               q_stage2;
  logic [12:0]        sum_stage2;
  logic               tick_stage3;
  logic [12:0]        sum_stage3;
  logic [13:0]        t0_rel_stage3;
  logic               t0_in_window_stage3;
  logic               t0_final_stage3;

  logic [HISTORY-1:0] history;
  logic               history_before;
  logic [6:0]         span_count [SPANS];
  logic [SPANS-1:0]   span_ok;
  logic               preamble;

  logic               receiving;
  logic               scan_complete;
  logic [4:0]         bit_tick;
  logic [6:0]         bit_index;
  logic [16:0]        early_energy;
  logic [16:0]        late_energy;
  logic               bit_ready;
  logic               bit_value;
  logic               last_bit;
  logic               long_message;
  logic [111:0]       shift_data;
  logic [23:0]        syndrome;
  logic [24:0]        syndrome_shifted;
  logic [13:0]        message_time;
  logic               bearing_valid;
  logic [6:0]         bearing_value;

  logic [RECENT_PULSES-1:0] recent_valid;
  logic [13:0]              recent_time [RECENT_PULSES];
  logic [6:0]               recent_bearing [RECENT_PULSES];
  logic                     match_found;
  logic [6:0]               match_bearing;

  // Threshold each tick and align it with the window flags
  always_ff @(posedge clk) begin
    q_stage2 <= tick_sum >= modes_threshold;
    sum_stage2 <= tick_sum;
    sum_stage3 <= sum_stage2;
    t0_rel_stage3 <= tick_t0_rel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_stage2 <= 1'b0;
      tick_stage3 <= 1'b0;
      t0_in_window_stage3 <= 1'b0;
      t0_final_stage3 <= 1'b0;
    end else begin
      tick_stage2 <= tick_sum_valid;
      tick_stage3 <= tick_stage2;
      t0_in_window_stage3 <= tick_t0_in_window;
      t0_final_stage3 <= tick_t0_final;
    end
  end

  // Shift q into the history, newest tick in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (tick_stage2) begin
      history <= {history[HISTORY-2:0], q_stage2};
    end
  end

  // Keep the tick before t0 for the leading-edge test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_before <= 1'b0;
    end else if (tick_stage2) begin
      history_before <= history[HISTORY-1];
    end
  end

  // Keep a running count of q ticks in each span
  // A span [a, b) gains the bit that moves into history[192-b] and loses the bit
  // that moves out of history[191-a], so no span is ever summed in full.
  for (genvar s = 0; s < SPANS; s++) begin : g_span
    localparam int ENTER = HISTORY - 1 - span_last(s);
    localparam int LEAVE = HISTORY - 1 - span_first(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        span_count[s] <= '0;
      end else if (tick_stage2) begin
        span_count[s] <= span_count[s] + 7'(history[ENTER]) - 7'(history[LEAVE]);
      end
    end

    if (s < PULSE_SPANS) begin : g_pulse
      assign span_ok[s] = span_count[s] >= 7'd10;
    end else begin : g_quiet
      assign span_ok[s] = span_count[s] <= 7'd2;
    end
  end

  // The span counts alone already pass two ticks early, so t0 must also be a leading edge.
  assign preamble = &span_ok & history[HISTORY-1] & ~history_before;

  // Remember the bearings of the latest pushed pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (window_start || core_in_reset) begin
      recent_valid <= '0;
    end else if (pulse_push) begin
      recent_valid <= {recent_valid[RECENT_PULSES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (pulse_push) begin
      recent_time[0] <= pulse_entry[31:18];
      recent_bearing[0] <= pulse_entry[6:0];
      for (int n = 1; n < RECENT_PULSES; n++) begin
        recent_time[n] <= recent_time[n-1];
        recent_bearing[n] <= recent_bearing[n-1];
      end
    end
  end

  // Find the pulse whose leading edge is t0
  always_comb begin
    match_found = 1'b0;
    match_bearing = '0;
    for (int n = 0; n < RECENT_PULSES; n++) begin
      if (recent_valid[n] && recent_time[n] == t0_rel_stage3) begin
        match_found = 1'b1;
        match_bearing = recent_bearing[n];
      end
    end
  end

  // Detect a preamble or integrate the current bit half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      scan_complete <= 1'b0;
      bit_tick <= '0;
      bit_ready <= 1'b0;
      message_time <= '0;
      bearing_valid <= 1'b0;
      bearing_value <= '0;
    end else if (core_in_reset || window_start) begin
      receiving <= 1'b0;
      scan_complete <= 1'b0;
      bit_tick <= '0;
      bit_ready <= 1'b0;
    end else begin
      bit_ready <= 1'b0;
      if (tick_stage3 && receiving) begin
        if (bit_tick == 5'd23) begin
          bit_tick <= '0;
          bit_ready <= 1'b1;
        end else begin
          bit_tick <= bit_tick + 5'd1;
        end
      end else if (tick_stage3 && t0_in_window_stage3 && preamble) begin
        receiving <= 1'b1;
        bit_tick <= '0;
        message_time <= t0_rel_stage3;
        bearing_valid <= match_found;
        bearing_value <= match_bearing;
      end
      if (bit_ready && last_bit) begin
        receiving <= 1'b0;
      end
      if (tick_stage3 && t0_final_stage3) begin
        scan_complete <= 1'b1;
      end
      if (modes_end) begin
        scan_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tick_stage3 && !receiving) begin
      early_energy <= '0;
      late_energy <= '0;
    end else if (tick_stage3 && bit_tick < 5'd12) begin
      early_energy <= early_energy + 17'(sum_stage3);
    end else if (tick_stage3) begin
      late_energy <= late_energy + 17'(sum_stage3);
    end else if (bit_ready) begin
      early_energy <= '0;
      late_energy <= '0;
    end
  end

  // Slice the bit and update the syndrome
  assign bit_value = early_energy > late_energy;
  assign last_bit = bit_index == (long_message ? 7'd111 : 7'd55);
  assign syndrome_shifted = {syndrome, bit_value} ^ (syndrome[23] ? POLYNOMIAL : 25'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_index <= '0;
      long_message <= 1'b0;
      shift_data <= '0;
      syndrome <= '0;
      modes_push <= 1'b0;
    end else if (core_in_reset || window_start) begin
      modes_push <= 1'b0;
    end else begin
      modes_push <= 1'b0;
      if (tick_stage3 && !receiving && t0_in_window_stage3 && preamble) begin
        bit_index <= '0;
        syndrome <= '0;
      end else if (bit_ready) begin
        shift_data <= {shift_data[110:0], bit_value};
        syndrome <= syndrome_shifted[23:0];
        bit_index <= bit_index + 7'd1;
        if (bit_index == 7'd0) begin
          long_message <= bit_value;
        end
        modes_push <= last_bit;
      end
    end
  end

  // Push the end entry after the last message that can start in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modes_end <= 1'b0;
    end else begin
      modes_end <= !core_in_reset && !window_start && modes_end_permit && scan_complete
                   && !receiving && !modes_push && !modes_end && !modes_full;
    end
  end

  assign modes_entry = {long_message, bearing_valid, bearing_value, message_time, syndrome,
                        long_message ? shift_data : {shift_data[55:0], 56'd0}};

endmodule
