// Track filter and scan-end passes

module tracker (
  input  logic                  clk,
  input  logic                  rst_n,
  input  citrine_pkg::config_t  cfg,

  // Candidate table writes from association
  input  logic                  table_write_valid,
  input  logic [7:0]            table_write_address,
  input  logic [31:0]           table_write_data,
  output logic                  table_entry_freed,

  // Sweep position and restart of association
  input  logic [5:0]            sweep_next_track,
  output logic                  prediction_done,

  // u_assoc_table port 0
  output logic                  assoc_table_p0_enable,
  output logic                  assoc_table_p0_write,
  output logic [7:0]            assoc_table_p0_address,
  output logic [31:0]           assoc_table_p0_write_data,
  input  logic [31:0]           assoc_table_p0_read_data,

  // u_track_range port 0
  output logic                  track_range_p0_enable,
  output logic                  track_range_p0_write,
  output logic [7:0]            track_range_p0_address,
  output logic [31:0]           track_range_p0_write_data,
  input  logic [31:0]           track_range_p0_read_data,

  // u_track_alt port 0
  output logic                  track_alt_p0_enable,
  output logic                  track_alt_p0_write,
  output logic [7:0]            track_alt_p0_address,
  output logic [31:0]           track_alt_p0_write_data,
  input  logic [31:0]           track_alt_p0_read_data,

  // Scan-end records to threat_detector
  output logic                  threat_valid,
  input  logic                  threat_ready,
  output logic [5:0]            threat_track,
  output logic                  threat_tested,
  output logic [13:0]           threat_range,
  output logic [15:0]           threat_range_rate,
  output logic                  threat_alt_valid,
  output logic [15:0]           threat_altitude,
  output logic [15:0]           threat_alt_rate,
  input  logic                  threat_busy,
  input  logic [127:0]          advisory_levels,

  // TRACK reports
  output logic                  track_report_valid,
  input  logic                  track_report_ready,
  output logic [7:0]            track_report_type,
  output logic [2:0]            track_report_length,
  output logic [159:0]          track_report_payload,

  // Status
  output logic                  status_request,
  output logic [6:0]            track_count,
  output logic                  track_overflow
);

  localparam int TRACKS = citrine_pkg::TRACKS;

  // Candidate table port 0
  // Association writes take the port whenever they come; the entry fetcher's reads wait.
  logic        fetch_active;
  logic [1:0]  fetch_word;
  logic [5:0]  fetch_entry;
  logic        fetch_issue;
  logic [6:0]  available;
  logic [1:0]  reserved;
  logic        fetch_start;
  logic        entry_written;
  logic        pop;

  assign fetch_issue = fetch_active && !table_write_valid;
  assign fetch_start = !fetch_active && (available != 7'd0) && (reserved != 2'd2);
  assign entry_written = table_write_valid && (table_write_address[1:0] == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assoc_table_p0_enable <= 1'b0;
      assoc_table_p0_write <= 1'b0;
      assoc_table_p0_address <= '0;
      assoc_table_p0_write_data <= '0;
    end else if (table_write_valid) begin
      assoc_table_p0_enable <= 1'b1;
      assoc_table_p0_write <= 1'b1;
      assoc_table_p0_address <= table_write_address;
      assoc_table_p0_write_data <= table_write_data;
    end else begin
      assoc_table_p0_enable <= fetch_issue;
      assoc_table_p0_write <= 1'b0;
      assoc_table_p0_address <= {fetch_entry, fetch_word};
    end
  end

  // Fetch entries in write order into a two-entry buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_word <= 2'd0;
      fetch_entry <= '0;
      available <= '0;
      reserved <= 2'd0;
      table_entry_freed <= 1'b0;
    end else begin
      table_entry_freed <= 1'b0;
      available <= available + 7'(entry_written) - 7'(fetch_start);
      reserved <= reserved + 2'(fetch_start) - 2'(pop);
      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_word <= 2'd0;
      end else if (fetch_issue) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd2) begin
          fetch_active <= 1'b0;
          fetch_entry <= fetch_entry + 6'd1;
          table_entry_freed <= 1'b1;
        end
      end
    end
  end

  // Capture table read data straight from the macro
  logic [31:0] table_read;
  logic        table_read_issued;
  logic        table_read_latched;
  logic        table_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= '0;
      table_read_issued <= 1'b0;
      table_read_latched <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      table_read <= assoc_table_p0_read_data;
      table_read_issued <= fetch_issue;
      table_read_latched <= table_read_issued;
      table_read_valid <= table_read_latched;
    end
  end

  // Entry buffer
  logic [31:0] buffer_word [2][3];
  logic [1:0]  buffer_valid;
  logic        fill_slot;
  logic [1:0]  fill_word;
  logic        head_slot;
  logic        head_valid;

  assign head_valid = buffer_valid[head_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 3; w++) begin
          buffer_word[s][w] <= '0;
        end
      end
      buffer_valid <= '0;
      fill_slot <= 1'b0;
      fill_word <= 2'd0;
      head_slot <= 1'b0;
    end else begin
      if (table_read_valid) begin
        buffer_word[fill_slot][fill_word] <= table_read;
        if (fill_word == 2'd2) begin
          buffer_valid[fill_slot] <= 1'b1;
          fill_slot <= !fill_slot;
          fill_word <= 2'd0;
        end else begin
          fill_word <= fill_word + 2'd1;
        end
      end
      if (pop) begin
        buffer_valid[head_slot] <= 1'b0;
        head_slot <= !head_slot;
      end
    end
  end

  // Reply under work
  logic [31:0] entry_a;
  logic [31:0] entry_b;
  logic        reply_kind;
  logic [13:0] reply_range;
  logic        reply_alt_valid;
  logic [15:0] reply_altitude;
  logic        reply_bearing_valid;
  logic [6:0]  reply_bearing;
  logic [23:0] reply_address;

  assign reply_kind = entry_a[31];
  assign reply_range = entry_a[30:17];
  assign reply_alt_valid = entry_a[16];
  assign reply_altitude = entry_a[15:0];
  assign reply_bearing_valid = entry_b[31];
  assign reply_bearing = entry_b[30:24];
  assign reply_address = reply_kind ? entry_b[23:0] : 24'd0;
  // Candidates of the entry at the head of the buffer
  logic        head_marker;
  logic        head_first_valid;
  logic [5:0]  head_first_track;
  logic        head_second_valid;
  logic [5:0]  head_second_track;

  assign head_marker = buffer_word[head_slot][2][31];
  assign head_first_valid = buffer_word[head_slot][2][13];
  assign head_first_track = buffer_word[head_slot][2][12:7];
  assign head_second_valid = buffer_word[head_slot][2][6];
  assign head_second_track = buffer_word[head_slot][2][5:0];

  // Track state held in flops
  logic [TRACKS-1:0] track_valid;
  logic [TRACKS-1:0] track_updated;
  logic [5:0]        free_slot;
  logic              free_any;

  // Find the lowest free slot, one cycle behind the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot <= '0;
      free_any <= 1'b0;
    end else begin
      free_slot <= '0;
      free_any <= 1'b0;
      for (int t = TRACKS - 1; t >= 0; t--) begin
        if (!track_valid[t]) begin
          free_slot <= 6'(t);
          free_any <= 1'b1;
        end
      end
    end
  end

  // Sequencer states
  typedef enum logic [5:0] {
    ST_INIT,
    ST_INIT_DONE,
    ST_IDLE,
    ST_UPDATE_READ_1,
    ST_UPDATE_READ_2,
    ST_UPDATE_WAIT,
    ST_UPDATE_ERROR,
    ST_UPDATE_WRITE_1,
    ST_UPDATE_WRITE_2,
    ST_DUPLICATE_READ_1,
    ST_DUPLICATE_READ_2,
    ST_DUPLICATE_HOLD_1,
    ST_DUPLICATE_HOLD_2,
    ST_DUPLICATE_HOLD_3,
    ST_DUPLICATE_CHECK,
    ST_NEW,
    ST_NEW_WRITE_1,
    ST_NEW_WRITE_2,
    ST_NEW_WRITE_3,
    ST_NEW_WRITE_0,
    ST_SCAN_NEXT,
    ST_SCAN_READ_1,
    ST_SCAN_READ_2,
    ST_SCAN_READ_3,
    ST_SCAN_HOLD_1,
    ST_SCAN_HOLD_2,
    ST_SCAN_HOLD_3,
    ST_SCAN_CALCULATE,
    ST_SCAN_WRITE_1,
    ST_SCAN_WRITE_3,
    ST_SCAN_WRITE_0,
    ST_SCAN_END,
    ST_SCAN_DONE,
    ST_THREAT_WAIT,
    ST_REPORT_NEXT,
    ST_REPORT_READ_1,
    ST_REPORT_READ_2,
    ST_REPORT_READ_3,
    ST_REPORT_HOLD_1,
    ST_REPORT_HOLD_2,
    ST_REPORT_HOLD_3,
    ST_REPORT_BUILD,
    ST_REPORT_SEND,
    ST_STATUS
  } state_t;

  state_t     state;
  logic [5:0] work_track;

  // Track port operation of this cycle
  logic        op_enable;
  logic        op_write;
  logic [1:0]  op_word;
  logic [31:0] op_range_data;
  logic [31:0] op_alt_data;
  logic        op_hold;
  logic        advance;

  // Hold a word 0 write for one cycle when the sweep registers the same word
  // The macro cannot write port 0 and read port 1 at one address in one cycle.
  // The sweep moves on every cycle, so the write goes out at the next edge.
  assign op_hold = op_enable && op_write && (op_word == 2'd0) && (work_track == sweep_next_track);
  assign advance = !op_hold;

  // Track port registers, one set at each half
  (* keep *) logic [7:0] range_address_q;
  (* keep *) logic [7:0] alt_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_range_p0_enable <= 1'b0;
      track_range_p0_write <= 1'b0;
      range_address_q <= '0;
      track_range_p0_write_data <= '0;
    end else begin
      track_range_p0_enable <= op_enable && !op_hold;
      track_range_p0_write <= op_write && !op_hold;
      range_address_q <= {work_track, op_word};
      track_range_p0_write_data <= op_range_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_alt_p0_enable <= 1'b0;
      track_alt_p0_write <= 1'b0;
      alt_address_q <= '0;
      track_alt_p0_write_data <= '0;
    end else begin
      track_alt_p0_enable <= op_enable && !op_hold;
      track_alt_p0_write <= op_write && !op_hold;
      alt_address_q <= {work_track, op_word};
      track_alt_p0_write_data <= op_alt_data;
    end
  end

  assign track_range_p0_address = range_address_q;
  assign track_alt_p0_address = alt_address_q;

  // Capture track read data straight from the macros
  // The macro takes the address one edge after the port registers, so a read
  // reaches the capture flops two edges after it is issued.
  logic [31:0] range_read;
  logic [31:0] alt_read;
  logic        read_issued;
  logic [1:0]  read_issued_word;
  logic        read_latched;
  logic [1:0]  read_latched_word;
  logic        read_valid;
  logic [1:0]  read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_read <= '0;
      alt_read <= '0;
      read_issued <= 1'b0;
      read_issued_word <= 2'd0;
      read_latched <= 1'b0;
      read_latched_word <= 2'd0;
      read_valid <= 1'b0;
      read_word <= 2'd0;
    end else begin
      range_read <= track_range_p0_read_data;
      alt_read <= track_alt_p0_read_data;
      read_issued <= op_enable && !op_write;
      read_issued_word <= op_word;
      read_latched <= read_issued;
      read_latched_word <= read_issued_word;
      read_valid <= read_latched;
      read_word <= read_latched_word;
    end
  end

  // Hold words 1 to 3 of the track under work
  logic [31:0] hold_range [1:3];
  logic [31:0] hold_alt [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 1; w <= 3; w++) begin
        hold_range[w] <= '0;
        hold_alt[w] <= '0;
      end
    end else if (read_valid && (read_word != 2'd0)) begin
      hold_range[read_word] <= range_read;
      hold_alt[read_word] <= alt_read;
    end
  end

  // Held track fields
  logic [17:0] held_range16;
  logic [13:0] held_last_range;
  logic [15:0] held_rate;
  logic        held_bearing_valid;
  logic [6:0]  held_bearing;
  logic        held_modes;
  logic        held_confirmed;
  logic [3:0]  held_hits;
  logic [3:0]  held_misses;
  logic [19:0] held_alt16;
  logic        held_alt_valid;
  logic        held_last_alt_valid;
  logic [15:0] held_alt_rate;
  logic [15:0] held_last_alt;
  logic [23:0] held_address;

  assign held_range16 = hold_range[1][31:14];
  assign held_last_range = hold_range[1][13:0];
  assign held_rate = hold_range[2][31:16];
  assign held_bearing_valid = hold_range[2][15];
  assign held_bearing = hold_range[2][14:8];
  assign held_modes = hold_range[3][31];
  assign held_confirmed = hold_range[3][30];
  assign held_hits = hold_range[3][29:26];
  assign held_misses = hold_range[3][25:22];
  assign held_alt16 = hold_alt[1][31:12];
  assign held_alt_valid = hold_alt[1][11];
  assign held_last_alt_valid = hold_alt[1][10];
  assign held_alt_rate = hold_alt[2][31:16];
  assign held_last_alt = hold_alt[2][15:0];
  assign held_address = hold_alt[3][23:0];

  // Filter update, exact
  // e = 16 meas - r_pred16, then r = r_pred16 + (e >>> 1) and v = v + (e >>> 2),
  // every result truncated to its field.
  logic [17:0]        update_range16;
  logic signed [18:0] update_range_error;
  logic               update_track_alt_valid;
  logic [19:0]        update_alt16;
  logic signed [20:0] update_alt_error;
  logic [15:0]        update_rate;
  logic               update_bearing_valid;
  logic [6:0]         update_bearing;
  logic [15:0]        update_alt_rate;
  logic signed [18:0] range_error_next;
  logic signed [20:0] alt_error_next;
  logic [18:0]        range_sum;
  logic [16:0]        rate_sum;
  logic [20:0]        alt_sum;
  logic [16:0]        alt_rate_sum;
  logic [19:0]        new_alt16;
  logic [15:0]        new_alt_rate;

  assign range_error_next = $signed({1'b0, reply_range, 4'b0000}) - $signed({1'b0, range_read[31:14]});
  assign alt_error_next = $signed({reply_altitude[15], reply_altitude, 4'b0000}) - $signed({alt_read[31], alt_read[31:12]});
  assign range_sum = {1'b0, update_range16} + 19'(update_range_error >>> 1);
  assign rate_sum = {range_read[31], range_read[31:16]} + 17'(update_range_error >>> 2);
  assign alt_sum = {update_alt16[19], update_alt16} + 21'(update_alt_error >>> 1);
  assign alt_rate_sum = {alt_read[31], alt_read[31:16]} + 17'(update_alt_error >>> 2);

  // Start the altitude filter from the first reply with altitude
  always_comb begin
    new_alt16 = update_alt16;
    new_alt_rate = alt_read[31:16];
    if (reply_alt_valid && update_track_alt_valid) begin
      new_alt16 = alt_sum[19:0];
      new_alt_rate = alt_rate_sum[15:0];
    end else if (reply_alt_valid) begin
      new_alt16 = {reply_altitude, 4'b0000};
      new_alt_rate = 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_range16 <= '0;
      update_range_error <= '0;
      update_track_alt_valid <= 1'b0;
      update_alt16 <= '0;
      update_alt_error <= '0;
      update_rate <= '0;
      update_bearing_valid <= 1'b0;
      update_bearing <= '0;
      update_alt_rate <= '0;
    end else if (state == ST_UPDATE_ERROR) begin
      update_range16 <= range_read[31:14];
      update_range_error <= range_error_next;
      update_track_alt_valid <= alt_read[11];
      update_alt16 <= alt_read[31:12];
      update_alt_error <= alt_error_next;
    end else if (state == ST_UPDATE_WRITE_1) begin
      update_rate <= rate_sum[15:0];
      update_bearing_valid <= reply_bearing_valid | range_read[15];
      update_bearing <= reply_bearing_valid ? reply_bearing : range_read[14:8];
      update_alt_rate <= new_alt_rate;
    end
  end

  // Duplicate of the reply that updated the best candidate
  logic signed [14:0] duplicate_difference;
  logic               duplicate_near;
  logic               duplicate_same_alt;

  assign duplicate_difference = $signed({1'b0, reply_range}) - $signed({1'b0, held_last_range});
  assign duplicate_near = (duplicate_difference >= -15'sd2) && (duplicate_difference <= 15'sd2);
  assign duplicate_same_alt = (reply_alt_valid == held_last_alt_valid) &&
                              (!reply_alt_valid || (reply_altitude == held_last_alt));

  // Scan-end step of one track
  logic              scan_hit;
  logic [3:0]        scan_hits_next;
  logic [3:0]        scan_misses_next;
  logic              scan_drop_next;
  logic [17:0]       scan_range16;
  logic [19:0]       scan_alt16;
  logic              scan_drop;
  logic              scan_confirmed;
  logic [3:0]        scan_hits;
  logic [3:0]        scan_misses;

  assign scan_hit = track_updated[work_track];
  assign scan_hits_next = !scan_hit ? held_hits : ((held_hits == 4'd15) ? 4'd15 : held_hits + 4'd1);
  assign scan_misses_next = scan_hit ? 4'd0 : ((held_misses == 4'd15) ? 4'd15 : held_misses + 4'd1);
  // Drop on the scan that takes the misses above the limit; the count saturates at 15, so the test reads the held
  // count, and a limit of 15 drops at the 16th scan without an update
  assign scan_drop_next = ~scan_hit & (held_misses >= cfg.drop_misses);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_range16 <= '0;
      scan_alt16 <= '0;
      scan_drop <= 1'b0;
      scan_confirmed <= 1'b0;
      scan_hits <= '0;
      scan_misses <= '0;
    end else if (state == ST_SCAN_CALCULATE) begin
      scan_range16 <= held_range16 + {{2{held_rate[15]}}, held_rate};
      scan_alt16 <= held_alt_valid ? held_alt16 + {{4{held_alt_rate[15]}}, held_alt_rate} : held_alt16;
      scan_drop <= scan_drop_next;
      scan_confirmed <= scan_hits_next >= cfg.confirm_hits;
      scan_hits <= scan_hits_next;
      scan_misses <= scan_misses_next;
    end
  end

  // Estimates before the prediction, recovered exactly from it for the reports
  logic [17:0] report_range16;
  logic [19:0] report_alt16;

  assign report_range16 = held_range16 - {{2{held_rate[15]}}, held_rate};
  assign report_alt16 = held_alt_valid ? held_alt16 - {{4{held_alt_rate[15]}}, held_alt_rate} : held_alt16;

  // Track port operations by state
  always_comb begin
    op_enable = 1'b0;
    op_write = 1'b0;
    op_word = 2'd0;
    op_range_data = '0;
    op_alt_data = '0;
    case (state)
      ST_INIT: begin
        op_enable = 1'b1;
        op_write = 1'b1;
      end
      ST_UPDATE_READ_1,
      ST_DUPLICATE_READ_1,
      ST_SCAN_READ_1,
      ST_REPORT_READ_1: begin
        op_enable = 1'b1;
        op_word = 2'd1;
      end
      ST_UPDATE_READ_2,
      ST_DUPLICATE_READ_2,
      ST_SCAN_READ_2,
      ST_REPORT_READ_2: begin
        op_enable = 1'b1;
        op_word = 2'd2;
      end
      ST_SCAN_READ_3,
      ST_REPORT_READ_3: begin
        op_enable = 1'b1;
        op_word = 2'd3;
      end
      ST_UPDATE_WRITE_1: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd1;
        op_range_data = {range_sum[17:0], reply_range};
        op_alt_data = {new_alt16, update_track_alt_valid | reply_alt_valid, reply_alt_valid, 10'd0};
      end
      ST_UPDATE_WRITE_2: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd2;
        op_range_data = {update_rate, update_bearing_valid, update_bearing, 8'd0};
        op_alt_data = {update_alt_rate, reply_altitude};
      end
      ST_NEW_WRITE_1: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd1;
        op_range_data = {reply_range, 4'b0000, reply_range};
        op_alt_data = {reply_alt_valid ? {reply_altitude, 4'b0000} : 20'd0, reply_alt_valid, reply_alt_valid, 10'd0};
      end
      ST_NEW_WRITE_2: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd2;
        op_range_data = {16'd0, reply_bearing_valid, reply_bearing, 8'd0};
        op_alt_data = {16'd0, reply_altitude};
      end
      ST_NEW_WRITE_3: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd3;
        op_range_data = {reply_kind, 31'd0};
        op_alt_data = {8'd0, reply_address};
      end
      ST_NEW_WRITE_0: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_range_data = {1'b1, reply_bearing_valid, reply_bearing, reply_range, reply_address[17:9]};
        op_alt_data = {reply_alt_valid, reply_alt_valid ? reply_altitude : 16'd0, 6'd0, reply_address[8:0]};
      end
      ST_SCAN_WRITE_1: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd1;
        op_range_data = {scan_range16, held_last_range};
        op_alt_data = {scan_alt16, held_alt_valid, held_last_alt_valid, 10'd0};
      end
      ST_SCAN_WRITE_3: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        op_word = 2'd3;
        op_range_data = {held_modes, scan_confirmed, scan_hits, scan_misses, 22'd0};
        op_alt_data = {8'd0, held_address};
      end
      ST_SCAN_WRITE_0: begin
        op_enable = 1'b1;
        op_write = 1'b1;
        if (!scan_drop) begin
          op_range_data = {1'b1, held_bearing_valid, held_bearing, scan_range16[17:4], held_address[17:9]};
          op_alt_data = {held_alt_valid, scan_alt16[19:4], 6'd0, held_address[8:0]};
        end
      end
      default: begin
      end
    endcase
  end

  // Sequencer
  logic last_track;

  assign last_track = (work_track == 6'(TRACKS - 1));
  assign pop = (state == ST_IDLE) && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_INIT;
      work_track <= '0;
      entry_a <= '0;
      entry_b <= '0;
      track_valid <= '0;
      track_updated <= '0;
      track_count <= '0;
      prediction_done <= 1'b0;
      status_request <= 1'b0;
      track_overflow <= 1'b0;
      threat_valid <= 1'b0;
      threat_track <= '0;
      threat_tested <= 1'b0;
      threat_range <= '0;
      threat_range_rate <= '0;
      threat_alt_valid <= 1'b0;
      threat_altitude <= '0;
      threat_alt_rate <= '0;
      track_report_valid <= 1'b0;
      track_report_payload <= '0;
    end else begin
      prediction_done <= 1'b0;
      status_request <= 1'b0;
      track_overflow <= 1'b0;
      if (threat_valid && threat_ready) begin
        threat_valid <= 1'b0;
      end
      if (track_report_valid && track_report_ready) begin
        track_report_valid <= 1'b0;
      end

      case (state)
        // Clear word 0 of every track after reset
        ST_INIT: begin
          if (advance) begin
            work_track <= work_track + 6'd1;
            if (last_track) begin
              state <= ST_INIT_DONE;
            end
          end
        end
        ST_INIT_DONE: begin
          prediction_done <= 1'b1;
          state <= ST_IDLE;
        end

        // Take the next entry and choose its candidate
        ST_IDLE: begin
          if (head_valid) begin
            entry_a <= buffer_word[head_slot][0];
            entry_b <= buffer_word[head_slot][1];
            if (head_marker) begin
              work_track <= '0;
              state <= ST_SCAN_NEXT;
            end else if (head_first_valid && !track_updated[head_first_track]) begin
              work_track <= head_first_track;
              track_updated[head_first_track] <= 1'b1;
              state <= ST_UPDATE_READ_1;
            end else if (head_second_valid && !track_updated[head_second_track]) begin
              work_track <= head_second_track;
              track_updated[head_second_track] <= 1'b1;
              state <= ST_UPDATE_READ_1;
            end else if (head_first_valid) begin
              work_track <= head_first_track;
              state <= ST_DUPLICATE_READ_1;
            end else begin
              state <= ST_NEW;
            end
          end
        end

        // Update a track
        ST_UPDATE_READ_1: state <= ST_UPDATE_READ_2;
        ST_UPDATE_READ_2: state <= ST_UPDATE_WAIT;
        ST_UPDATE_WAIT: state <= ST_UPDATE_ERROR;
        ST_UPDATE_ERROR: state <= ST_UPDATE_WRITE_1;
        ST_UPDATE_WRITE_1: state <= ST_UPDATE_WRITE_2;
        ST_UPDATE_WRITE_2: state <= ST_IDLE;

        // Compare with the reply that updated the best candidate
        ST_DUPLICATE_READ_1: state <= ST_DUPLICATE_READ_2;
        ST_DUPLICATE_READ_2: state <= ST_DUPLICATE_HOLD_1;
        ST_DUPLICATE_HOLD_1: state <= ST_DUPLICATE_HOLD_2;
        ST_DUPLICATE_HOLD_2: state <= ST_DUPLICATE_HOLD_3;
        ST_DUPLICATE_HOLD_3: state <= ST_DUPLICATE_CHECK;
        ST_DUPLICATE_CHECK: begin
          if (duplicate_near && duplicate_same_alt) begin
            state <= ST_IDLE;
          end else begin
            state <= ST_NEW;
          end
        end

        // Start a track in the lowest free slot
        ST_NEW: begin
          if (free_any) begin
            work_track <= free_slot;
            track_valid[free_slot] <= 1'b1;
            track_updated[free_slot] <= 1'b1;
            track_count <= track_count + 7'd1;
            state <= ST_NEW_WRITE_1;
          end else begin
            track_overflow <= 1'b1;
            state <= ST_IDLE;
          end
        end
        ST_NEW_WRITE_1: state <= ST_NEW_WRITE_2;
        ST_NEW_WRITE_2: state <= ST_NEW_WRITE_3;
        ST_NEW_WRITE_3: state <= ST_NEW_WRITE_0;
        ST_NEW_WRITE_0: begin
          if (advance) begin
            state <= ST_IDLE;
          end
        end

        // Scan end: hits, misses, drop, threat record and prediction of each track
        ST_SCAN_NEXT: begin
          if (track_valid[work_track]) begin
            state <= ST_SCAN_READ_1;
          end else if (last_track) begin
            state <= ST_SCAN_END;
          end else begin
            work_track <= work_track + 6'd1;
          end
        end
        ST_SCAN_READ_1: state <= ST_SCAN_READ_2;
        ST_SCAN_READ_2: state <= ST_SCAN_READ_3;
        ST_SCAN_READ_3: state <= ST_SCAN_HOLD_1;
        ST_SCAN_HOLD_1: state <= ST_SCAN_HOLD_2;
        ST_SCAN_HOLD_2: state <= ST_SCAN_HOLD_3;
        ST_SCAN_HOLD_3: state <= ST_SCAN_CALCULATE;
        ST_SCAN_CALCULATE: begin
          if (!threat_valid) begin
            threat_valid <= 1'b1;
            threat_track <= work_track;
            threat_tested <= !scan_drop_next && (scan_hits_next >= cfg.confirm_hits);
            threat_range <= held_range16[17:4];
            threat_range_rate <= held_rate;
            threat_alt_valid <= held_alt_valid;
            threat_altitude <= held_alt16[19:4];
            threat_alt_rate <= held_alt_rate;
            if (scan_drop_next) begin
              track_valid[work_track] <= 1'b0;
              track_count <= track_count - 7'd1;
              state <= ST_SCAN_WRITE_0;
            end else begin
              state <= ST_SCAN_WRITE_1;
            end
          end
        end
        ST_SCAN_WRITE_1: state <= ST_SCAN_WRITE_3;
        ST_SCAN_WRITE_3: state <= ST_SCAN_WRITE_0;
        ST_SCAN_WRITE_0: begin
          if (advance) begin
            if (last_track) begin
              state <= ST_SCAN_END;
            end else begin
              work_track <= work_track + 6'd1;
              state <= ST_SCAN_NEXT;
            end
          end
        end
        ST_SCAN_END: begin
          track_updated <= '0;
          state <= ST_SCAN_DONE;
        end
        ST_SCAN_DONE: begin
          prediction_done <= 1'b1;
          state <= ST_THREAT_WAIT;
        end

        // TRACK reports after every advisory of the pass has gone
        ST_THREAT_WAIT: begin
          if (!threat_valid && !threat_busy) begin
            work_track <= '0;
            state <= cfg.track_reports ? ST_REPORT_NEXT : ST_STATUS;
          end
        end
        ST_REPORT_NEXT: begin
          if (track_valid[work_track]) begin
            state <= ST_REPORT_READ_1;
          end else if (last_track) begin
            state <= ST_STATUS;
          end else begin
            work_track <= work_track + 6'd1;
          end
        end
        ST_REPORT_READ_1: state <= ST_REPORT_READ_2;
        ST_REPORT_READ_2: state <= ST_REPORT_READ_3;
        ST_REPORT_READ_3: state <= ST_REPORT_HOLD_1;
        ST_REPORT_HOLD_1: state <= ST_REPORT_HOLD_2;
        ST_REPORT_HOLD_2: state <= ST_REPORT_HOLD_3;
        ST_REPORT_HOLD_3: state <= ST_REPORT_BUILD;
        ST_REPORT_BUILD: begin
          track_report_valid <= 1'b1;
          track_report_payload <= {
            2'b00, work_track, advisory_levels[2 * work_track +: 2], held_modes, held_confirmed,
            4'd0, 2'b00, report_range16[17:4],
            report_alt16[19:4], 8'd0, held_bearing_valid, held_bearing,
            held_rate, held_alt_rate,
            8'd0, held_address,
            32'd0
          };
          state <= ST_REPORT_SEND;
        end
        ST_REPORT_SEND: begin
          if (track_report_ready) begin
            if (last_track) begin
              state <= ST_STATUS;
            end else begin
              work_track <= work_track + 6'd1;
              state <= ST_REPORT_NEXT;
            end
          end
        end

        // STATUS follows the last TRACK report
        default: begin
          status_request <= 1'b1;
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign track_report_type = citrine_pkg::REPORT_TRACK;
  assign track_report_length = 3'd4;

endmodule
