// Host link

module host_link
  import citrine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Host ports
  input  logic [31:0]            host_rx_data,
  input  logic                   host_rx_valid,
  output logic                   host_rx_ready,
  output logic [31:0]            host_tx_data,
  output logic                   host_tx_valid,
  input  logic                   host_tx_ready,
  output logic                   host_alarm,

  // Voted configuration
  output config_t                cfg,

  // Front-end configuration crossing
  input  logic                   fe_in_reset,
  input  logic                   cfg_busy,
  output logic                   cfg_send,
  output logic [FE_CFG_BITS-1:0] cfg_word,

  // Report sources
  input  logic                   reply_report_valid,
  output logic                   reply_report_ready,
  input  logic [7:0]             reply_report_type,
  input  logic [2:0]             reply_report_length,
  input  logic [159:0]           reply_report_payload,
  input  logic                   advisory_report_valid,
  output logic                   advisory_report_ready,
  input  logic [7:0]             advisory_report_type,
  input  logic [2:0]             advisory_report_length,
  input  logic [159:0]           advisory_report_payload,
  input  logic                   track_report_valid,
  output logic                   track_report_ready,
  input  logic [7:0]             track_report_type,
  input  logic [2:0]             track_report_length,
  input  logic [159:0]           track_report_payload,

  // Status inputs
  input  logic                   window_voided,
  input  logic                   window_overflow,
  input  logic                   track_overflow,
  input  logic                   reply_filed,
  input  logic [6:0]             track_count,
  input  logic                   status_request,
  input  logic                   assoc_waiting,
  input  logic                   assoc_load,
  input  logic                   window_open,

  // Alarm inputs
  input  logic                   advisory_disagree,
  input  logic                   fe_alarm
);

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // CRC-32/MPEG-2 over one word, MSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[31] ^ word[i];
      state = {state[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return state;
  endfunction

  // Check a header word
  function automatic logic header_ok(input logic [31:0] word);
    logic [7:0] kind;
    logic [15:0] length;
    kind = word[23:16];
    length = word[15:0];
    if (word[31:24] != HOST_SYNC) begin
      return 1'b0;
    end
    case (kind)
      PACKET_WRITE:       return (length == 16'd2) || (length == 16'd4) || (length == 16'd6) || (length == 16'd8);
      PACKET_OWN_ALT:     return length == 16'd1;
      PACKET_ALARM_CLEAR: return length == 16'd0;
      PACKET_READ:        return length == 16'd1;
      default:            return 1'b0;
    endcase
  endfunction

  // Apply one address and value pair to a configuration image
  function automatic config_t apply_write(input config_t image, input logic [31:0] address, input logic [31:0] value);
    config_t result;
    result = image;
    case (address)
      32'(REG_CONTROL): begin
        result.run = value[0];
        result.reply_reports = value[1];
        result.track_reports = value[2];
      end
      32'(REG_WINDOW_LEN):      result.window_len = value[13:0];
      32'(REG_STEP_INTERVAL):   result.step_interval = value[19:0];
      32'(REG_SCAN_STEPS):      result.scan_steps = value[3:0];
      32'(REG_STEP_POWER): begin
        result.step_power_first = value[4:0];
        result.step_power_increment = value[9:5];
      end
      32'(REG_SCAN_PERIOD):     result.scan_period = value[23:0];
      32'(REG_AMP_THRESHOLD):   result.amp_threshold = value[12:0];
      32'(REG_PULSE_WIDTH): begin
        result.width_min = value[4:0];
        result.width_max = value[9:5];
      end
      32'(REG_MODES_THRESHOLD): result.modes_threshold = value[12:0];
      32'(REG_SENSITIVITY):     result.sensitivity = (value[2:0] == 3'd0) ? 3'd1 : value[2:0];
      32'(REG_GATES): begin
        result.range_gate = value[7:0];
        result.alt_gate = value[15:8];
        result.bearing_gate = value[22:16];
      end
      32'(REG_TRACK_LIMITS): begin
        result.drop_misses = value[3:0];
        result.confirm_hits = value[7:4];
      end
      32'(REG_OWN_ALT):         result.own_altitude = value[15:0];
      default: ;
    endcase
    return result;
  endfunction

  // Receive skid buffer

  logic [31:0] skid_head;
  logic [31:0] skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        rx_push;
  logic        rx_pop;
  logic        rx_ready_q;

  assign rx_push = host_rx_valid & rx_ready_q;
  assign skid_count_next = skid_count + 2'(rx_push) - 2'(rx_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      rx_ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      rx_ready_q <= (skid_count_next != 2'd2);
    end
  end

  // Keep the oldest word at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      if (rx_pop) begin
        skid_head <= (skid_count == 2'd2) ? skid_tail : host_rx_data;
      end else if (rx_push && skid_count == 2'd0) begin
        skid_head <= host_rx_data;
      end
      if (rx_push && skid_count_next == 2'd2) begin
        skid_tail <= host_rx_data;
      end
    end
  end

  assign host_rx_ready = rx_ready_q;

  // Packet parser

  typedef enum logic [1:0] {
    PARSE_HUNT,
    PARSE_PAYLOAD,
    PARSE_CHECK
  } parse_state_t;

  typedef enum logic [1:0] {
    ROLE_HEADER,
    ROLE_PAYLOAD,
    ROLE_CHECK
  } word_role_t;

  parse_state_t parse_state;
  logic [7:0]   parse_type;
  logic [3:0]   parse_length;
  logic [2:0]   parse_index;
  logic         head_is_header;
  logic         config_pending;
  logic         parse_stall;
  logic         hunt_drop;

  assign head_is_header = header_ok(skid_head);

  // Hold a READ's CRC word while the previous answer is still queued
  assign parse_stall = (parse_state == PARSE_CHECK) && (parse_type == PACKET_READ) && config_pending;
  assign rx_pop = (skid_count != 2'd0) && !parse_stall;
  assign hunt_drop = rx_pop && (parse_state == PARSE_HUNT) && !head_is_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_HUNT;
      parse_type <= '0;
      parse_length <= '0;
      parse_index <= '0;
    end else if (rx_pop) begin
      case (parse_state)
        PARSE_HUNT: begin
          if (head_is_header) begin
            parse_type <= skid_head[23:16];
            parse_length <= skid_head[3:0];
            parse_index <= '0;
            parse_state <= (skid_head[3:0] == 4'd0) ? PARSE_CHECK : PARSE_PAYLOAD;
          end
        end
        PARSE_PAYLOAD: begin
          parse_index <= parse_index + 3'd1;
          if ({1'b0, parse_index} == parse_length - 4'd1) begin
            parse_state <= PARSE_CHECK;
          end
        end
        default: begin
          parse_state <= PARSE_HUNT;
        end
      endcase
    end
  end

  // Register the accepted word with its role
  logic        word_valid;
  word_role_t  word_role;
  logic [31:0] word_data;
  logic [2:0]  word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_role <= ROLE_HEADER;
      word_data <= '0;
      word_index <= '0;
    end else begin
      word_valid <= rx_pop && !hunt_drop;
      word_data <= skid_head;
      word_index <= parse_index;
      case (parse_state)
        PARSE_HUNT:    word_role <= ROLE_HEADER;
        PARSE_PAYLOAD: word_role <= ROLE_PAYLOAD;
        default:       word_role <= ROLE_CHECK;
      endcase
    end
  end

  // Fold the word into the CRC and buffer the payload
  logic [31:0] rx_crc;
  logic [31:0] payload [8];
  logic        apply_valid;
  logic [7:0]  apply_type;
  logic [3:0]  apply_length;
  logic        crc_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_crc <= CRC_INIT;
    end else if (word_valid && word_role == ROLE_HEADER) begin
      rx_crc <= crc32_word(CRC_INIT, word_data);
    end else if (word_valid && word_role == ROLE_PAYLOAD) begin
      rx_crc <= crc32_word(rx_crc, word_data);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        payload[i] <= '0;
      end
    end else if (word_valid && word_role == ROLE_PAYLOAD) begin
      payload[word_index] <= word_data;
    end
  end

  // Compare the CRC word, then apply on the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_type <= '0;
      apply_length <= '0;
      crc_error <= 1'b0;
    end else begin
      apply_valid <= word_valid && (word_role == ROLE_CHECK) && (word_data == rx_crc);
      crc_error <= word_valid && (word_role == ROLE_CHECK) && (word_data != rx_crc);
      apply_type <= parse_type;
      apply_length <= parse_length;
    end
  end

  // Protected configuration

  config_t     config_image;
  config_t     config_write_data;
  logic [CONFIG_BITS-1:0] config_write_enable;
  logic        config_disagree;
  logic        alarm_clear;

  // Apply the write pairs in packet order
  always_comb begin
    config_image = cfg;
    for (int pair = 0; pair < 4; pair++) begin
      if (4'(2 * pair) < apply_length) begin
        config_image = apply_write(config_image, payload[2 * pair], payload[2 * pair + 1]);
      end
    end
  end

  always_comb begin
    config_write_enable = '0;
    config_write_data = config_image;
    if (apply_valid && apply_type == PACKET_WRITE) begin
      config_write_enable = '1;
    end else if (apply_valid && apply_type == PACKET_OWN_ALT) begin
      config_write_data = cfg;
      config_write_data.own_altitude = payload[0][15:0];
      config_write_enable = '1;
    end
  end

  assign alarm_clear = apply_valid && (apply_type == PACKET_ALARM_CLEAR);

  tmr_register #(
    .WIDTH       (CONFIG_BITS),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_register (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (config_write_enable),
    .write_data   (config_write_data),
    .value        (cfg),
    .disagree     (config_disagree)
  );

  // Read-only registers and READ answers

  logic [31:0] assoc_wait_cycles;
  logic [31:0] assoc_loads;
  logic [31:0] read_value;
  logic [31:0] config_address;
  logic [31:0] config_value;
  logic        config_granted;

  // Count association waits and loads, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assoc_wait_cycles <= '0;
      assoc_loads <= '0;
    end else begin
      if (assoc_waiting && assoc_wait_cycles != '1) begin
        assoc_wait_cycles <= assoc_wait_cycles + 32'd1;
      end
      if (assoc_load && assoc_loads != '1) begin
        assoc_loads <= assoc_loads + 32'd1;
      end
    end
  end

  always_comb begin
    case (payload[0])
      32'(REG_ID):                read_value = DEVICE_ID;
      32'(REG_CONTROL):           read_value = {29'd0, cfg.track_reports, cfg.reply_reports, cfg.run};
      32'(REG_WINDOW_LEN):        read_value = {18'd0, cfg.window_len};
      32'(REG_STEP_INTERVAL):     read_value = {12'd0, cfg.step_interval};
      32'(REG_SCAN_STEPS):        read_value = {28'd0, cfg.scan_steps};
      32'(REG_STEP_POWER):        read_value = {22'd0, cfg.step_power_increment, cfg.step_power_first};
      32'(REG_SCAN_PERIOD):       read_value = {8'd0, cfg.scan_period};
      32'(REG_AMP_THRESHOLD):     read_value = {19'd0, cfg.amp_threshold};
      32'(REG_PULSE_WIDTH):       read_value = {22'd0, cfg.width_max, cfg.width_min};
      32'(REG_MODES_THRESHOLD):   read_value = {19'd0, cfg.modes_threshold};
      32'(REG_SENSITIVITY):       read_value = {29'd0, cfg.sensitivity};
      32'(REG_GATES):             read_value = {9'd0, cfg.bearing_gate, cfg.alt_gate, cfg.range_gate};
      32'(REG_TRACK_LIMITS):      read_value = {24'd0, cfg.confirm_hits, cfg.drop_misses};
      32'(REG_OWN_ALT):           read_value = {16'd0, cfg.own_altitude};
      32'(REG_STATUS_FLAGS):      read_value = {29'd0, window_open, fe_in_reset, host_alarm};
      32'(REG_ASSOC_WAIT_CYCLES): read_value = assoc_wait_cycles;
      32'(REG_ASSOC_LOADS):       read_value = assoc_loads;
      default:                    read_value = '0;
    endcase
  end

  // Queue one CONFIG answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_address <= '0;
      config_value <= '0;
    end else if (apply_valid && apply_type == PACKET_READ) begin
      config_pending <= 1'b1;
      config_address <= payload[0];
      config_value <= read_value;
    end else if (config_granted) begin
      config_pending <= 1'b0;
    end
  end

  // Alarm

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_alarm <= 1'b0;
    end else if (config_disagree || advisory_disagree || fe_alarm) begin
      host_alarm <= 1'b1;
    end else if (alarm_clear) begin
      host_alarm <= 1'b0;
    end
  end

  // Front-end configuration resend

  logic [FE_CFG_BITS-1:0] fe_word;
  logic                   resend;

  assign fe_word = fe_config_word(cfg);

  // Send after either reset and whenever a front-end field changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend <= 1'b1;
      cfg_send <= 1'b0;
      cfg_word <= '0;
    end else if (fe_in_reset) begin
      resend <= 1'b1;
      cfg_send <= 1'b0;
    end else if (!cfg_busy && !cfg_send && (resend || fe_word != cfg_word)) begin
      resend <= 1'b0;
      cfg_send <= 1'b1;
      cfg_word <= fe_word;
    end else begin
      cfg_send <= 1'b0;
    end
  end

  // Status counters

  logic        status_pending;
  logic        status_granted;
  logic [15:0] scan_count;
  logic [7:0]  voided_count;
  logic [7:0]  overflow_count;
  logic [7:0]  rx_error_count;
  logic [15:0] reply_count;
  logic [1:0]  rx_errors;
  logic [8:0]  rx_error_sum;
  logic [1:0]  overflows;
  logic [8:0]  overflow_sum;

  // Count a lost window entry and a lost track that land in one cycle
  assign overflows = 2'(window_overflow) + 2'(track_overflow);
  assign overflow_sum = {1'b0, overflow_count} + 9'(overflows);

  // Add a dropped word and a CRC error that land in one cycle
  assign rx_errors = 2'(hunt_drop) + 2'(crc_error);
  assign rx_error_sum = {1'b0, rx_error_count} + 9'(rx_errors);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      scan_count <= '0;
    end else begin
      if (status_request) begin
        scan_count <= scan_count + 16'd1;
      end
      if (status_request) begin
        status_pending <= 1'b1;
      end else if (status_granted) begin
        status_pending <= 1'b0;
      end
    end
  end

  // Restart every count when a STATUS report is framed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voided_count <= '0;
      overflow_count <= '0;
      rx_error_count <= '0;
      reply_count <= '0;
    end else if (status_granted) begin
      voided_count <= 8'(window_voided);
      overflow_count <= 8'(overflows);
      rx_error_count <= 8'(rx_errors);
      reply_count <= 16'(reply_filed);
    end else begin
      if (window_voided && voided_count != '1) begin
        voided_count <= voided_count + 8'd1;
      end
      overflow_count <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
      rx_error_count <= rx_error_sum[8] ? 8'hFF : rx_error_sum[7:0];
      if (reply_filed && reply_count != '1) begin
        reply_count <= reply_count + 16'd1;
      end
    end
  end

  // Report arbiter
  // A new report is granted as soon as the last payload word has gone to the output
  // register, so no source sees host_tx_ready and the CRC word needs only tx_crc.

  logic         frame_active;
  logic         crc_pending;
  logic [7:0]   frame_type;
  logic [2:0]   frame_length;
  logic [159:0] frame_payload;
  logic [2:0]   frame_index;
  logic [31:0]  tx_crc;
  logic         tx_advance;
  logic         frame_free;
  logic         grant_any;
  logic [7:0]   grant_type;
  logic [2:0]   grant_length;
  logic [159:0] grant_payload;

  assign tx_advance = host_tx_ready | ~host_tx_valid;
  assign frame_free = ~frame_active;

  // Grant by fixed priority
  always_comb begin
    reply_report_ready = 1'b0;
    advisory_report_ready = 1'b0;
    track_report_ready = 1'b0;
    config_granted = 1'b0;
    status_granted = 1'b0;
    grant_any = 1'b1;
    grant_type = REPORT_STATUS;
    grant_length = 3'd2;
    grant_payload = {scan_count, voided_count, overflow_count, 1'b0, track_count, rx_error_count, reply_count, 96'd0};
    if (reply_report_valid) begin
      reply_report_ready = frame_free;
      grant_type = reply_report_type;
      grant_length = reply_report_length;
      grant_payload = reply_report_payload;
    end else if (advisory_report_valid) begin
      advisory_report_ready = frame_free;
      grant_type = advisory_report_type;
      grant_length = advisory_report_length;
      grant_payload = advisory_report_payload;
    end else if (track_report_valid) begin
      track_report_ready = frame_free;
      grant_type = track_report_type;
      grant_length = track_report_length;
      grant_payload = track_report_payload;
    end else if (config_pending) begin
      config_granted = frame_free;
      grant_type = REPORT_CONFIG;
      grant_length = 3'd2;
      grant_payload = {config_address, config_value, 96'd0};
    end else if (status_pending) begin
      status_granted = frame_free;
    end else begin
      grant_any = 1'b0;
    end
  end

  // Report framer

  logic [31:0] frame_word;
  logic [31:0] next_word;
  logic        next_valid;
  logic        word_taken;

  always_comb begin
    case (frame_index)
      3'd0:    frame_word = {REPORT_SYNC, frame_type, 13'd0, frame_length};
      3'd1:    frame_word = frame_payload[159:128];
      3'd2:    frame_word = frame_payload[127:96];
      3'd3:    frame_word = frame_payload[95:64];
      3'd4:    frame_word = frame_payload[63:32];
      default: frame_word = frame_payload[31:0];
    endcase
  end

  // Send the pending CRC word ahead of the next report
  assign next_word = crc_pending ? tx_crc : frame_word;
  assign next_valid = crc_pending | frame_active;
  assign word_taken = tx_advance & ~crc_pending & frame_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      crc_pending <= 1'b0;
      frame_type <= '0;
      frame_length <= '0;
      frame_payload <= '0;
      frame_index <= '0;
      tx_crc <= CRC_INIT;
    end else begin
      if (frame_free && grant_any) begin
        frame_active <= 1'b1;
        frame_type <= grant_type;
        frame_length <= grant_length;
        frame_payload <= grant_payload;
        frame_index <= '0;
      end else if (word_taken && frame_index == frame_length) begin
        frame_active <= 1'b0;
      end else if (word_taken) begin
        frame_index <= frame_index + 3'd1;
      end
      if (word_taken) begin
        tx_crc <= crc32_word((frame_index == 3'd0) ? CRC_INIT : tx_crc, frame_word);
      end
      if (word_taken && frame_index == frame_length) begin
        crc_pending <= 1'b1;
      end else if (tx_advance) begin
        crc_pending <= 1'b0;
      end
    end
  end

  // Load the output register whenever the host takes the word or it is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_data <= '0;
    end else if (tx_advance) begin
      host_tx_valid <= next_valid;
      host_tx_data <= next_word;
    end
  end

endmodule
