// Tick counter and listening window

module window_timer
  import citrine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        marker,
  input  logic [13:0] window_len,

  // Completed sets at the pins and at the CORDIC output
  input  logic        sample_set_done,
  input  logic        polar_valid,
  input  logic [1:0]  polar_chan,

  // End-of-window entries as they are pushed
  input  logic        pulse_end,
  input  logic        modes_end,

  // Window state
  output logic        window_open,
  output logic        window_start,
  output logic        marker_ignored,
  output logic        modes_end_permit,

  // Per-tick window flags, two cycles after the set leaves the CORDIC
  output logic [13:0] tick_rel,
  output logic        tick_in_window,
  output logic        tick_window_end,
  output logic [13:0] tick_t0_rel,
  output logic        tick_t0_in_window,
  output logic        tick_t0_final
);

  // Ticks from the first preamble pulse to the tick that completes the preamble
  localparam logic [15:0] PREAMBLE_TICKS = 16'd191;

  typedef enum logic [1:0] {
    CLOSED,
    OPEN,
    TAIL
  } window_state_t;

  window_state_t state;
  logic [15:0] input_count;
  logic [15:0] path_count;
  logic [15:0] stamp;
  logic        pulse_end_done;
  logic [15:0] end_rel;
  logic [15:0] modes_limit_rel;
  logic [15:0] modes_final_rel;
  logic        path_tick;
  logic        tick_stage1;
  logic [15:0] rel_stage1;
  logic        open_stage1;
  logic        active_stage1;
  logic        tail_stage1;
  logic        end_reached;

  // Derive the window limits from the voted length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_rel <= 16'(WINDOW_EXT);
      modes_limit_rel <= 16'(WINDOW_EXT) + PREAMBLE_TICKS;
      modes_final_rel <= 16'(WINDOW_EXT) + PREAMBLE_TICKS - 16'd1;
    end else begin
      end_rel <= 16'(window_len) + 16'(WINDOW_EXT);
      modes_limit_rel <= 16'(window_len) + 16'(WINDOW_EXT) + PREAMBLE_TICKS;
      modes_final_rel <= 16'(window_len) + 16'(WINDOW_EXT) + PREAMBLE_TICKS - 16'd1;
    end
  end

  // Count sets at the pins for the stamp and at the CORDIC output for the pulse path
  // Both counters see the same sets in the same order, so a set has one index in
  // both, and rel is measured from the pins whatever the CORDIC latency.
  assign path_tick = polar_valid && polar_chan == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      path_count <= '0;
    end else begin
      if (sample_set_done) begin
        input_count <= input_count + 16'd1;
      end
      if (path_tick) begin
        path_count <= path_count + 16'd1;
      end
    end
  end

  // Take rel and the window state of each set together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_stage1 <= 1'b0;
      rel_stage1 <= '0;
      open_stage1 <= 1'b0;
      active_stage1 <= 1'b0;
      tail_stage1 <= 1'b0;
    end else begin
      tick_stage1 <= path_tick;
      if (path_tick) begin
        rel_stage1 <= path_count - stamp;
        open_stage1 <= state == OPEN;
        active_stage1 <= state != CLOSED;
        tail_stage1 <= state == TAIL;
      end
    end
  end

  // Sets that left the pins before the stamp have rel just below 2^16
  assign end_reached = open_stage1 && !rel_stage1[15] && rel_stage1 >= end_rel;

  // Compare each set against the window limits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_rel <= '0;
      tick_in_window <= 1'b0;
      tick_window_end <= 1'b0;
      tick_t0_rel <= '0;
      tick_t0_in_window <= 1'b0;
      tick_t0_final <= 1'b0;
    end else if (tick_stage1) begin
      tick_rel <= rel_stage1[13:0];
      tick_in_window <= open_stage1 && rel_stage1 < end_rel;
      tick_window_end <= end_reached;
      tick_t0_rel <= rel_stage1[13:0] - PREAMBLE_TICKS[13:0];
      tick_t0_in_window <= active_stage1 && rel_stage1 >= PREAMBLE_TICKS
                           && rel_stage1 < modes_limit_rel;
      tick_t0_final <= tail_stage1 && rel_stage1 >= modes_final_rel;
    end
  end

  // Open on a marker, end the pulse path at the limit, close after both end entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLOSED;
      stamp <= '0;
      pulse_end_done <= 1'b0;
      window_start <= 1'b0;
      marker_ignored <= 1'b0;
    end else begin
      window_start <= 1'b0;
      marker_ignored <= 1'b0;
      if (core_in_reset) begin
        state <= CLOSED;
        pulse_end_done <= 1'b0;
      end else begin
        case (state)
          CLOSED: begin
            if (marker) begin
              state <= OPEN;
              stamp <= input_count;
              pulse_end_done <= 1'b0;
              window_start <= 1'b1;
            end
          end
          OPEN: begin
            if (tick_stage1 && end_reached) begin
              state <= TAIL;
            end
            marker_ignored <= marker;
          end
          TAIL: begin
            if (pulse_end) begin
              pulse_end_done <= 1'b1;
            end
            if (modes_end) begin
              state <= CLOSED;
            end
            marker_ignored <= marker;
          end
          default: begin
            state <= CLOSED;
          end
        endcase
      end
    end
  end

  assign window_open = state != CLOSED;
  assign modes_end_permit = state == TAIL && pulse_end_done;

endmodule
