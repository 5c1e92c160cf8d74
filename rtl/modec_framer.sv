// Mode C framer

module modec_framer
  import citrine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,

  // Closed window
  input  logic        start,
  input  logic [9:0]  pulse_count,

  // Pulse list reads, data three cycles after the request
  output logic        pulse_read_enable,
  output logic [8:0]  pulse_read_address,
  input  logic [31:0] pulse_read_data,

  // Framed reply records, five words each
  output logic        record_write_enable,
  output logic [7:0]  record_write_address,
  output logic [31:0] record_write_data,

  // Result
  output logic        done,
  output logic [5:0]  record_count,
  output logic        record_lost
);

  localparam int SLOTS = 12;
  localparam int RECORD_CAPACITY = 51;
  localparam logic [13:0] F2_FIRST = 14'd485;
  localparam logic [13:0] F2_LAST = 14'd489;
  localparam logic [13:0] SLOT_OFFSET [SLOTS] = '{
    14'd35, 14'd70, 14'd104, 14'd139, 14'd174, 14'd209,
    14'd278, 14'd313, 14'd348, 14'd383, 14'd418, 14'd452
  };

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WRITE
  } state_t;

  state_t      state;
  logic [9:0]  count;
  logic [9:0]  candidate;
  logic [9:0]  next_candidate;
  logic [7:0]  record_base;
  logic [2:0]  write_phase;

  // Read tags at the pin registers, the macro's input latch and the capture flop
  logic        pin_valid;
  logic        pin_first;
  logic        pin_last;
  logic        macro_valid;
  logic        macro_first;
  logic        macro_last;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;

  // F1 of the candidate
  logic [13:0] first_time;
  logic [5:0]  first_amplitude;
  logic [6:0]  first_bearing;

  // Pulse time relative to F1, in two steps
  logic        split_valid;
  logic        split_first;
  logic        split_last;
  logic [13:0] split_time;
  logic [7:0]  split_low;
  logic [5:0]  split_amplitude;
  logic        relative_valid;
  logic        relative_first;
  logic        relative_last;
  logic        relative_beyond;
  logic [13:0] relative_time;
  logic [5:0]  relative_amplitude;

  // Decoded pulse
  logic        decoded_valid;
  logic        decoded_first;
  logic        decoded_last;
  logic        decoded_beyond;
  logic        decoded_over;
  logic        decoded_f2;
  logic [SLOTS-1:0] decoded_hit;
  logic [2:0]  decoded_offset;
  logic [5:0]  decoded_amplitude;

  // Framed reply being built
  logic        f2_found;
  logic [2:0]  f2_offset;
  logic [5:0]  f2_amplitude;
  logic [SLOTS-1:0] slot_present;
  logic [2:0]  slot_offset [SLOTS];
  logic [5:0]  slot_amplitude [SLOTS];

  logic [13:0] word_time;
  logic [SLOTS-1:0] hit;
  logic [2:0]  hit_offset;
  logic        candidate_end;
  logic        framing_end;
  logic        f2_now;
  logic        framed;
  logic [159:0] record;
  logic [31:0] record_word;

  assign word_time = pulse_read_data[31:18];
  assign next_candidate = candidate + 10'd1;

  // Subtract the low half of F1's time first
  // The 14-bit subtraction is split over two stages because the word arrives through the list select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_first <= 1'b0;
      split_last <= 1'b0;
      split_time <= '0;
      split_low <= '0;
      split_amplitude <= '0;
      first_time <= '0;
      first_amplitude <= '0;
      first_bearing <= '0;
    end else begin
      split_valid <= capture_valid & ~candidate_end;
      split_first <= capture_first;
      split_last <= capture_last;
      split_time <= word_time;
      split_low <= {1'b0, word_time[6:0]} - {1'b0, first_time[6:0]};
      split_amplitude <= pulse_read_data[12:7];
      if (capture_valid && capture_first) begin
        first_time <= word_time;
        first_amplitude <= pulse_read_data[12:7];
        first_bearing <= pulse_read_data[6:0];
      end
    end
  end

  // Finish with the high half and the borrow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_valid <= 1'b0;
      relative_first <= 1'b0;
      relative_last <= 1'b0;
      relative_beyond <= 1'b0;
      relative_time <= '0;
      relative_amplitude <= '0;
    end else begin
      relative_valid <= split_valid & ~candidate_end;
      relative_first <= split_first;
      relative_last <= split_last;
      relative_beyond <= split_time > cfg.window_len;
      relative_time <= {split_time[13:7] - first_time[13:7] - 7'(split_low[7]), split_low[6:0]};
      relative_amplitude <= split_amplitude;
    end
  end

  // Decode the relative time against F2 and the code slots
  always_comb begin
    hit = '0;
    hit_offset = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((relative_time >= SLOT_OFFSET[s] - 14'd2) && (relative_time <= SLOT_OFFSET[s] + 14'd2)) begin
        hit[s] = 1'b1;
        hit_offset = 3'(relative_time - (SLOT_OFFSET[s] - 14'd2));
      end
    end
    if ((relative_time >= F2_FIRST) && (relative_time <= F2_LAST)) begin
      hit_offset = 3'(relative_time - F2_FIRST);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_first <= 1'b0;
      decoded_last <= 1'b0;
      decoded_beyond <= 1'b0;
      decoded_over <= 1'b0;
      decoded_f2 <= 1'b0;
      decoded_hit <= '0;
      decoded_offset <= '0;
      decoded_amplitude <= '0;
    end else begin
      decoded_valid <= relative_valid & ~candidate_end;
      decoded_first <= relative_first;
      decoded_last <= relative_last;
      decoded_beyond <= relative_beyond;
      decoded_over <= relative_time > F2_LAST;
      decoded_f2 <= (relative_time >= F2_FIRST) && (relative_time <= F2_LAST);
      decoded_hit <= hit;
      decoded_offset <= hit_offset;
      decoded_amplitude <= relative_amplitude;
    end
  end

  // End the candidate past F2, at the list end, or when F1 lies beyond the window
  assign candidate_end = decoded_valid & (decoded_first ? (decoded_beyond | decoded_last) : (decoded_over | decoded_last));
  assign framing_end = decoded_valid & decoded_first & decoded_beyond;

  // Include an F2 arriving in the ending cycle
  assign f2_now = decoded_valid & ~decoded_first & ~decoded_over & decoded_f2;
  assign framed = (f2_found & ~decoded_first) | f2_now;

  // Collect F2 and the code pulses, the first pulse in each window counting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_found <= 1'b0;
      f2_offset <= '0;
      f2_amplitude <= '0;
      slot_present <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_offset[s] <= '0;
        slot_amplitude[s] <= '0;
      end
    end else if (decoded_valid && decoded_first) begin
      f2_found <= 1'b0;
      slot_present <= '0;
    end else if (decoded_valid && !decoded_first && !decoded_over) begin
      if (decoded_f2 && !f2_found) begin
        f2_found <= 1'b1;
        f2_offset <= decoded_offset;
        f2_amplitude <= decoded_amplitude;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (decoded_hit[s] && !slot_present[s]) begin
          slot_present[s] <= 1'b1;
          slot_offset[s] <= decoded_offset;
          slot_amplitude[s] <= decoded_amplitude;
        end
      end
    end
  end

  // Pack the record
  always_comb begin
    record = '0;
    record[159:124] = {first_time, first_amplitude, first_bearing, f2_offset, f2_amplitude};
    for (int s = 0; s < SLOTS; s++) begin
      record[123 - 10 * s -: 10] = {slot_present[s], slot_offset[s], slot_amplitude[s]};
    end
    case (write_phase)
      3'd0:    record_word = record[159:128];
      3'd1:    record_word = record[127:96];
      3'd2:    record_word = record[95:64];
      3'd3:    record_word = record[63:32];
      default: record_word = record[31:0];
    endcase
  end

  // Sequence candidates, reads and record writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      candidate <= '0;
      record_base <= '0;
      write_phase <= '0;
      record_count <= '0;
      done <= 1'b0;
      record_lost <= 1'b0;
      pulse_read_enable <= 1'b0;
      pulse_read_address <= '0;
      pin_valid <= 1'b0;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
      macro_valid <= 1'b0;
      macro_first <= 1'b0;
      macro_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      record_write_enable <= 1'b0;
      record_write_address <= '0;
      record_write_data <= '0;
    end else begin
      done <= 1'b0;
      record_lost <= 1'b0;
      record_write_enable <= 1'b0;

      // Track the reads in flight
      pin_valid <= pulse_read_enable & ~candidate_end;
      pin_first <= {1'b0, pulse_read_address} == candidate;
      pin_last <= {1'b0, pulse_read_address} == count - 10'd1;
      macro_valid <= pin_valid & ~candidate_end;
      macro_first <= pin_first;
      macro_last <= pin_last;
      capture_valid <= macro_valid & ~candidate_end;
      capture_first <= macro_first;
      capture_last <= macro_last;

      case (state)
        IDLE: begin
          if (start) begin
            count <= pulse_count;
            candidate <= '0;
            record_base <= '0;
            record_count <= '0;
            if (pulse_count == 10'd0) begin
              done <= 1'b1;
            end else begin
              state <= SCAN;
              pulse_read_enable <= 1'b1;
              pulse_read_address <= '0;
            end
          end
        end

        SCAN: begin
          if (pulse_read_enable) begin
            pulse_read_address <= pulse_read_address + 9'd1;
            if ({1'b0, pulse_read_address} == count - 10'd1) begin
              pulse_read_enable <= 1'b0;
            end
          end
          if (candidate_end) begin
            pulse_read_enable <= 1'b0;
            if (framing_end || (!framed && next_candidate == count)) begin
              state <= IDLE;
              done <= 1'b1;
            end else if (framed && record_count != 6'(RECORD_CAPACITY)) begin
              state <= WRITE;
              write_phase <= '0;
            end else begin
              record_lost <= framed;
              if (next_candidate == count) begin
                state <= IDLE;
                done <= 1'b1;
              end else begin
                candidate <= next_candidate;
                pulse_read_enable <= 1'b1;
                pulse_read_address <= next_candidate[8:0];
              end
            end
          end
        end

        WRITE: begin
          record_write_enable <= 1'b1;
          record_write_address <= record_base + 8'(write_phase);
          record_write_data <= record_word;
          if (write_phase == 3'd4) begin
            record_base <= record_base + 8'd5;
            record_count <= record_count + 6'd1;
            if (next_candidate == count) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= SCAN;
              candidate <= next_candidate;
              pulse_read_enable <= 1'b1;
              pulse_read_address <= next_candidate[8:0];
            end
          end else begin
            write_phase <= write_phase + 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
