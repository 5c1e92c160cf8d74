// Mode C degarbler and phantom filter

module degarbler
  import citrine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Framed records from modec_framer
  input  logic         start,
  input  logic [5:0]   record_count,

  // Record reads, data three cycles after the request
  output logic         record_read_enable,
  output logic [7:0]   record_read_address,
  input  logic [31:0]  record_read_data,

  // Mode C replies in F1 order
  output logic         modec_item_valid,
  input  logic         modec_item_ready,
  output logic [7:0]   modec_item_report_type,
  output logic [2:0]   modec_item_report_length,
  output logic [159:0] modec_item_report_payload,
  output logic         modec_item_pass,
  output logic         modec_item_kind,
  output logic [13:0]  modec_item_range,
  output logic         modec_item_alt_valid,
  output logic [15:0]  modec_item_altitude,
  output logic         modec_item_bearing_valid,
  output logic [6:0]   modec_item_bearing,
  output logic [23:0]  modec_item_address,

  // Every reply handed on
  output logic         done
);

  localparam int SLOTS = 12;
  localparam int POSITIONS = SLOTS + 2;
  localparam logic [8:0] F2_BASE = 9'd485;
  localparam logic signed [14:0] OVERLAP = 15'sd489;
  localparam logic signed [14:0] REACH = 15'sd491;
  localparam logic [8:0] SLOT_BASE [SLOTS] = '{
    9'd33, 9'd68, 9'd102, 9'd137, 9'd172, 9'd207,
    9'd276, 9'd311, 9'd346, 9'd381, 9'd416, 9'd450
  };

  // Code bit of each slot, code = {A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1}
  localparam int CODE_BIT [SLOTS] = '{3, 9, 4, 10, 5, 11, 6, 0, 7, 1, 8, 2};

  typedef enum logic [3:0] {
    IDLE,
    LOAD_R,
    PREPARE_R,
    NEXT_S,
    LOAD_S,
    MEASURE_S,
    CHECK_S,
    POSITIONS_S,
    FINISH_R,
    DRAIN
  } state_t;

  state_t       state;
  logic [5:0]   count;
  logic [5:0]   r_index;
  logic [7:0]   r_base;
  logic [5:0]   s_index;
  logic [7:0]   s_base;
  logic [5:0]   low_index;
  logic [7:0]   low_base;

  // Record loader
  logic [7:0]   load_base;
  logic [2:0]   load_issued;
  logic [2:0]   load_received;
  logic         pin_valid;
  logic         macro_valid;
  logic         capture_valid;
  logic [159:0] buffer;
  logic         load_complete;

  // Reply under test
  logic [13:0]  r_time;
  logic [5:0]   r_amplitude;
  logic [5:0]   r_f2_amplitude;
  logic [6:0]   r_bearing;
  logic [SLOTS-1:0] r_present;
  logic [5:0]   r_slot_amplitude [SLOTS];
  logic [8:0]   r_position [POSITIONS];
  logic [POSITIONS-1:0] r_position_valid;
  logic [SLOTS-1:0] r_mine;

  // Other reply
  logic signed [14:0] distance;
  logic signed [14:0] measured_distance;
  logic         s_below;
  logic         s_above;
  logic         s_overlap;
  logic signed [11:0] s_distance;
  logic [SLOTS-1:0] s_theirs;
  logic [4:0]   position_step;

  // Position pipeline
  logic         base_valid;
  logic [8:0]   base;
  logic         position_valid;
  logic signed [11:0] position;
  logic         hit_valid;
  logic [POSITIONS-1:0] hit;

  // Results of the reply under test
  logic         coincide;
  logic [SLOTS-1:0] garbled;
  logic [SLOTS-1:0] claimed;

  // Output stage
  logic [1:0]   output_phase;
  logic [13:0]  result_time;
  logic [6:0]   result_bearing;
  logic [5:0]   result_amplitude;
  logic         result_phantom;
  logic [11:0]  result_mask;
  logic [11:0]  result_code;
  logic [2:0]   hundreds;
  logic [7:0]   five_hundreds;
  logic         c_missing;

  // Record fields in the loader buffer
  logic [13:0]  b_time;
  logic [5:0]   b_amplitude;
  logic [6:0]   b_bearing;
  logic [2:0]   b_f2_offset;
  logic [5:0]   b_f2_amplitude;
  logic [SLOTS-1:0] b_present;
  logic [2:0]   b_offset [SLOTS];
  logic [5:0]   b_slot_amplitude [SLOTS];

  assign b_time = buffer[159:146];
  assign b_amplitude = buffer[145:140];
  assign b_bearing = buffer[139:133];
  assign b_f2_offset = buffer[132:130];
  assign b_f2_amplitude = buffer[129:124];

  for (genvar s = 0; s < SLOTS; s++) begin : g_field
    assign b_present[s] = buffer[123 - 10 * s];
    assign b_offset[s] = buffer[122 - 10 * s -: 3];
    assign b_slot_amplitude[s] = buffer[119 - 10 * s -: 6];
  end

  function automatic logic within_three(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return (difference[6] ? (7'd0 - difference) : difference) <= 7'd3;
  endfunction

  // Collect loaded words
  assign load_complete = capture_valid & (load_received == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      buffer <= '0;
    end else begin
      pin_valid <= record_read_enable;
      macro_valid <= pin_valid;
      capture_valid <= macro_valid;
      if (capture_valid) begin
        buffer <= {buffer[127:0], record_read_data};
      end
    end
  end

  // Distance from the reply under test to the other reply
  assign distance = $signed({1'b0, b_time}) - $signed({1'b0, r_time});

  // Stage 1: select one position of the other reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      base <= '0;
    end else begin
      base_valid <= 1'b0;
      if (state == POSITIONS_S && position_step < 5'(POSITIONS)) begin
        if (position_step == 5'd0) begin
          base_valid <= 1'b1;
          base <= '0;
        end else if (position_step == 5'd1) begin
          base_valid <= 1'b1;
          base <= F2_BASE + 9'(b_f2_offset);
        end else begin
          for (int s = 0; s < SLOTS; s++) begin
            if (position_step == 5'(s + 2)) begin
              base_valid <= b_present[s];
              base <= SLOT_BASE[s] + 9'(b_offset[s]);
            end
          end
        end
      end
    end
  end

  // Stage 2: make it relative to the reply under test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position <= '0;
    end else begin
      position_valid <= base_valid;
      position <= s_distance + $signed({3'b0, base});
    end
  end

  // Stage 3: compare with every position of the reply under test
  logic [POSITIONS-1:0] hit_next;

  always_comb begin
    for (int k = 0; k < POSITIONS; k++) begin
      logic signed [11:0] difference;
      difference = $signed({3'b0, r_position[k]}) - position;
      hit_next[k] = r_position_valid[k] & (difference >= -12'sd2) & (difference <= 12'sd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit <= '0;
    end else begin
      hit_valid <= position_valid;
      hit <= hit_next;
    end
  end

  // Stage 4: accumulate coincidences and garbled slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coincide <= 1'b0;
      garbled <= '0;
      claimed <= '0;
    end else if (state == PREPARE_R) begin
      coincide <= 1'b0;
      garbled <= '0;
      claimed <= '0;
    end else if (hit_valid) begin
      coincide <= coincide | hit[0] | hit[1];
      for (int s = 0; s < SLOTS; s++) begin
        if (hit[s + 2] && s_overlap) begin
          garbled[s] <= garbled[s] | ~(r_mine[s] ^ s_theirs[s]);
          claimed[s] <= claimed[s] | (s_theirs[s] & ~r_mine[s]);
        end
      end
    end
  end

  // Sequence the replies under test and the replies around each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      r_index <= '0;
      r_base <= '0;
      s_index <= '0;
      s_base <= '0;
      low_index <= '0;
      low_base <= '0;
      load_base <= '0;
      load_issued <= '0;
      load_received <= '0;
      record_read_enable <= 1'b0;
      record_read_address <= '0;
      r_time <= '0;
      r_amplitude <= '0;
      r_f2_amplitude <= '0;
      r_bearing <= '0;
      r_present <= '0;
      r_position_valid <= '0;
      r_mine <= '0;
      for (int k = 0; k < POSITIONS; k++) begin
        r_position[k] <= '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        r_slot_amplitude[s] <= '0;
      end
      s_distance <= '0;
      measured_distance <= '0;
      s_below <= 1'b0;
      s_above <= 1'b0;
      s_overlap <= 1'b0;
      s_theirs <= '0;
      position_step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      record_read_enable <= 1'b0;

      // Issue the five reads of a record
      if ((state == LOAD_R || state == LOAD_S) && load_issued != 3'd5) begin
        record_read_enable <= 1'b1;
        record_read_address <= load_base + 8'(load_issued);
        load_issued <= load_issued + 3'd1;
      end
      if (capture_valid) begin
        load_received <= load_received + 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            count <= record_count;
            r_index <= '0;
            r_base <= '0;
            low_index <= '0;
            low_base <= '0;
            if (record_count == 6'd0) begin
              done <= 1'b1;
            end else begin
              state <= LOAD_R;
              load_base <= '0;
              load_issued <= '0;
              load_received <= '0;
            end
          end
        end

        LOAD_R: begin
          if (load_complete) begin
            state <= PREPARE_R;
          end
        end

        PREPARE_R: begin
          r_time <= b_time;
          r_amplitude <= b_amplitude;
          r_f2_amplitude <= b_f2_amplitude;
          r_bearing <= b_bearing;
          r_present <= b_present;
          r_position[0] <= '0;
          r_position[1] <= F2_BASE + 9'(b_f2_offset);
          r_position_valid <= {b_present, 2'b11};
          for (int s = 0; s < SLOTS; s++) begin
            r_position[s + 2] <= SLOT_BASE[s] + 9'(b_offset[s]);
            r_slot_amplitude[s] <= b_slot_amplitude[s];
            r_mine[s] <= within_three(b_slot_amplitude[s], b_amplitude);
          end
          s_index <= low_index;
          s_base <= low_base;
          state <= NEXT_S;
        end

        NEXT_S: begin
          if (s_index == count) begin
            state <= FINISH_R;
          end else if (s_index == r_index) begin
            s_index <= s_index + 6'd1;
            s_base <= s_base + 8'd5;
          end else begin
            state <= LOAD_S;
            load_base <= s_base;
            load_issued <= '0;
            load_received <= '0;
          end
        end

        LOAD_S: begin
          if (load_complete) begin
            state <= MEASURE_S;
          end
        end

        // Register the distance ahead of the decision to keep the subtractor off the state fan-out
        // Replies up to 491 ticks away are visited because an F2 can still meet their F1 within 2 ticks.
        MEASURE_S: begin
          measured_distance <= distance;
          s_below <= distance < -REACH;
          s_above <= distance > REACH;
          s_overlap <= (distance >= -OVERLAP) && (distance <= OVERLAP);
          state <= CHECK_S;
        end

        CHECK_S: begin
          if (s_below) begin
            low_index <= s_index + 6'd1;
            low_base <= s_base + 8'd5;
            s_index <= s_index + 6'd1;
            s_base <= s_base + 8'd5;
            state <= NEXT_S;
          end else if (s_above) begin
            state <= FINISH_R;
          end else begin
            s_distance <= 12'(measured_distance);
            for (int s = 0; s < SLOTS; s++) begin
              s_theirs[s] <= within_three(r_slot_amplitude[s], b_amplitude);
            end
            position_step <= '0;
            state <= POSITIONS_S;
          end
        end

        // Run the positions through the pipeline and let it drain
        POSITIONS_S: begin
          position_step <= position_step + 5'd1;
          if (position_step == 5'(POSITIONS + 2)) begin
            s_index <= s_index + 6'd1;
            s_base <= s_base + 8'd5;
            state <= NEXT_S;
          end
        end

        FINISH_R: begin
          if (output_phase == 2'd0) begin
            if (r_index + 6'd1 == count) begin
              state <= DRAIN;
            end else begin
              r_index <= r_index + 6'd1;
              r_base <= r_base + 8'd5;
              state <= LOAD_R;
              load_base <= r_base + 8'd5;
              load_issued <= '0;
              load_received <= '0;
            end
          end
        end

        DRAIN: begin
          if (output_phase == 2'd0) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the C subcode and the 500 ft Gray code, D1 unused
  logic [2:0] hundreds_raw;
  logic [2:0] hundreds_next;
  logic [7:0] gray;
  logic [7:0] five_hundreds_next;
  logic [2:0] hundreds_corrected;
  logic signed [15:0] feet_100;
  logic altitude_legal;

  assign hundreds_raw = {result_code[3], result_code[3] ^ result_code[4], result_code[3] ^ result_code[4] ^ result_code[5]};
  assign hundreds_next = ((hundreds_raw & 3'd5) == 3'd5) ? (hundreds_raw ^ 3'd2) : hundreds_raw;
  assign gray = {result_code[1], result_code[2], result_code[9], result_code[10], result_code[11], result_code[6], result_code[7], result_code[8]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      five_hundreds_next[i] = ^(gray >> i);
    end
  end

  assign hundreds_corrected = five_hundreds[0] ? (3'd6 - hundreds) : hundreds;
  assign feet_100 = $signed({5'b0, five_hundreds, 2'b00}) + $signed({8'b0, five_hundreds}) + $signed({13'b0, hundreds_corrected}) - 16'sd13;
  assign altitude_legal = ~c_missing & (hundreds <= 3'd5) & (result_mask == 12'd0);

  // Output stage: result, Gillham decode in two steps, then the item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase <= '0;
      result_time <= '0;
      result_bearing <= '0;
      result_amplitude <= '0;
      result_phantom <= 1'b0;
      result_mask <= '0;
      result_code <= '0;
      hundreds <= '0;
      five_hundreds <= '0;
      c_missing <= 1'b0;
      modec_item_valid <= 1'b0;
      modec_item_alt_valid <= 1'b0;
      modec_item_altitude <= '0;
    end else begin
      case (output_phase)
        2'd0: begin
          if (state == FINISH_R) begin
            output_phase <= 2'd1;
            result_time <= r_time;
            result_bearing <= r_bearing;
            result_amplitude <= r_amplitude;
            result_phantom <= coincide & ~within_three(r_amplitude, r_f2_amplitude);
            for (int s = 0; s < SLOTS; s++) begin
              result_mask[CODE_BIT[s]] <= garbled[s] & ~claimed[s];
              result_code[CODE_BIT[s]] <= r_present[s] & ~claimed[s];
            end
          end
        end

        2'd1: begin
          hundreds <= hundreds_next;
          c_missing <= ~(result_code[3] | result_code[4] | result_code[5]);
          five_hundreds <= five_hundreds_next;
          output_phase <= 2'd2;
        end

        2'd2: begin
          modec_item_alt_valid <= altitude_legal;
          modec_item_altitude <= altitude_legal ? (feet_100 <<< 2) : 16'sd0;
          modec_item_valid <= 1'b1;
          output_phase <= 2'd3;
        end

        default: begin
          if (modec_item_ready) begin
            modec_item_valid <= 1'b0;
            output_phase <= 2'd0;
          end
        end
      endcase
    end
  end

  // Item fields
  assign modec_item_report_type = REPORT_MODEC;
  assign modec_item_report_length = 3'd2;
  assign modec_item_report_payload = {
    result_time, result_phantom, (result_mask != 12'd0), result_bearing, 2'b00, result_amplitude, 1'b0,
    result_mask, 4'b0000, result_code, 4'b0000,
    96'd0
  };
  assign modec_item_pass = ~result_phantom;
  assign modec_item_kind = 1'b0;
  assign modec_item_range = result_time;
  assign modec_item_bearing_valid = 1'b1;
  assign modec_item_bearing = result_bearing;
  assign modec_item_address = '0;

endmodule
