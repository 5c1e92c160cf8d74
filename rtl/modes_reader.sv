// Mode S buffer reader

module modes_reader
  import citrine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Closed window
  input  logic         start,
  input  logic [5:0]   message_count,

  // Buffer reads, data three cycles after the request
  output logic         modes_read_enable,
  output logic [7:0]   modes_read_address,
  input  logic [31:0]  modes_read_data,

  // Mode S replies in arrival order
  output logic         modes_item_valid,
  input  logic         modes_item_ready,
  output logic [7:0]   modes_item_report_type,
  output logic [2:0]   modes_item_report_length,
  output logic [159:0] modes_item_report_payload,
  output logic         modes_item_pass,
  output logic         modes_item_kind,
  output logic [13:0]  modes_item_range,
  output logic         modes_item_alt_valid,
  output logic [15:0]  modes_item_altitude,
  output logic         modes_item_bearing_valid,
  output logic [6:0]   modes_item_bearing,
  output logic [23:0]  modes_item_address,

  // Every message handed on
  output logic         done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECODE,
    HOLD,
    ADVANCE
  } state_t;

  state_t       state;
  logic [5:0]   count;
  logic [5:0]   message;
  logic [7:0]   load_base;
  logic [2:0]   load_issued;
  logic [2:0]   load_received;
  logic         pin_valid;
  logic         macro_valid;
  logic         capture_valid;
  logic [159:0] buffer;

  logic         long_message;
  logic         bearing_valid;
  logic [6:0]   bearing;
  logic [13:0]  arrival;
  logic [23:0]  syndrome;
  logic [111:0] data;
  logic [4:0]   format;
  logic         crc_ok;
  logic         announced;
  logic         overlaid;
  logic [10:0]  altitude_code;

  // Entry fields, stored as {0, entry} in five words
  assign long_message = buffer[158];
  assign bearing_valid = buffer[157];
  assign bearing = buffer[156:150];
  assign arrival = buffer[149:136];
  assign syndrome = buffer[135:112];
  assign data = buffer[111:0];

  // Classify the downlink format
  assign format = data[111:107];
  assign crc_ok = syndrome == 24'd0;
  assign announced = (format == 5'd11) || (format == 5'd17) || (format == 5'd18);
  assign overlaid = (format == 5'd0) || (format == 5'd4) || (format == 5'd16) || (format == 5'd20);
  assign altitude_code = {data[92:87], data[85], data[83:80]};

  // Collect loaded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      buffer <= '0;
    end else begin
      pin_valid <= modes_read_enable;
      macro_valid <= pin_valid;
      capture_valid <= macro_valid;
      if (capture_valid) begin
        buffer <= {buffer[127:0], modes_read_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      message <= '0;
      load_base <= '0;
      load_issued <= '0;
      load_received <= '0;
      modes_read_enable <= 1'b0;
      modes_read_address <= '0;
      modes_item_valid <= 1'b0;
      modes_item_pass <= 1'b0;
      modes_item_alt_valid <= 1'b0;
      modes_item_altitude <= '0;
      modes_item_address <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      modes_read_enable <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            count <= message_count;
            message <= '0;
            load_base <= '0;
            load_issued <= '0;
            load_received <= '0;
            if (message_count == 6'd0) begin
              done <= 1'b1;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          if (load_issued != 3'd5) begin
            modes_read_enable <= 1'b1;
            modes_read_address <= load_base + 8'(load_issued);
            load_issued <= load_issued + 3'd1;
          end
          if (capture_valid) begin
            load_received <= load_received + 3'd1;
            if (load_received == 3'd4) begin
              state <= DECODE;
            end
          end
        end

        // Decode address and altitude
        DECODE: begin
          modes_item_valid <= 1'b1;
          modes_item_pass <= (announced & crc_ok) | overlaid;
          modes_item_address <= overlaid ? syndrome : data[103:80];
          modes_item_alt_valid <= overlaid & ~data[86] & data[84];
          modes_item_altitude <= (overlaid & ~data[86] & data[84]) ? ($signed({5'b0, altitude_code}) - 16'sd40) : 16'sd0;
          state <= HOLD;
        end

        // Act on the handshake one cycle later to keep the ready path short
        HOLD: begin
          if (modes_item_ready) begin
            modes_item_valid <= 1'b0;
            state <= ADVANCE;
          end
        end

        ADVANCE: begin
          if (message + 6'd1 == count) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            message <= message + 6'd1;
            load_base <= load_base + 8'd5;
            load_issued <= '0;
            load_received <= '0;
            state <= LOAD;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Item fields
  assign modes_item_report_type = REPORT_MODES;
  assign modes_item_report_length = 3'd5;
  assign modes_item_report_payload = {
    arrival, long_message, crc_ok, bearing_valid, bearing, 8'h00,
    data[111:16],
    data[15:0], syndrome[23:8]
  };
  assign modes_item_kind = 1'b1;
  assign modes_item_range = arrival;
  assign modes_item_bearing_valid = bearing_valid;
  assign modes_item_bearing = bearing;

endmodule
