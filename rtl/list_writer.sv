// Pulse list and Mode S buffer writer

module list_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_in_reset,

  // Pulse FIFO, core side
  input  logic         pulse_valid,
  output logic         pulse_ready,
  input  logic         pulse_is_end,
  input  logic [31:0]  pulse_data,

  // Mode S FIFO, core side
  input  logic         modes_valid,
  output logic         modes_ready,
  input  logic         modes_is_end,
  input  logic [158:0] modes_data,

  // Interrogation fired
  input  logic         marker_send,

  // Pulse list writes
  output logic         pulse_write_enable,
  output logic         pulse_write_bank,
  output logic [8:0]   pulse_write_address,
  output logic [31:0]  pulse_write_data,

  // Mode S buffer writes
  output logic         modes_write_enable,
  output logic         modes_write_bank,
  output logic [7:0]   modes_write_address,
  output logic [31:0]  modes_write_data,

  // Closed window, held until processing_done
  output logic         window_closed,
  output logic         window_bank,
  output logic [9:0]   window_pulse_count,
  output logic [5:0]   window_message_count,
  input  logic         processing_done,
  input  logic         record_lost,

  // Status
  output logic         window_open,
  output logic         windows_idle,
  output logic         window_voided,
  output logic         window_overflow
);

  localparam int PULSE_CAPACITY = 512;
  localparam int MESSAGE_CAPACITY = 51;

  logic        write_bank;
  logic [9:0]  pulse_count;
  logic [5:0]  message_count;
  logic [2:0]  word_phase;
  logic [7:0]  word_address;
  logic        pulse_closed;
  logic        modes_closed;
  logic        processing_busy;

  logic        pulse_pop;
  logic        pulse_store;
  logic        pulse_lost;
  logic        modes_full;
  logic        modes_word;
  logic        modes_lost;
  logic        window_exists;
  logic        void_window;
  logic        both_closed;
  logic        bank_free;
  logic        window_dropped;
  logic [2:0]  overflow_events;
  logic [2:0]  overflow_pending;
  logic [3:0]  overflow_total;
  logic [159:0] modes_padded;
  logic [31:0] modes_selected;

  // Accept pulses until this window's end entry, and drain the FIFO while the front end is in reset
  assign pulse_ready = fe_in_reset | ~pulse_closed;
  assign pulse_pop = pulse_valid & pulse_ready;
  assign pulse_store = pulse_pop & ~fe_in_reset & ~pulse_is_end & (pulse_count != 10'(PULSE_CAPACITY));
  assign pulse_lost = pulse_pop & ~fe_in_reset & ~pulse_is_end & (pulse_count == 10'(PULSE_CAPACITY));

  // Write a Mode S entry as five words, popping it with the last one
  assign modes_full = message_count == 6'(MESSAGE_CAPACITY);
  assign modes_ready = fe_in_reset | (~modes_closed & (modes_is_end | modes_full | (word_phase == 3'd4)));
  assign modes_word = modes_valid & ~fe_in_reset & ~modes_closed & ~modes_is_end & ~modes_full;
  assign modes_lost = modes_valid & ~fe_in_reset & ~modes_closed & ~modes_is_end & modes_full;
  assign modes_padded = {1'b0, modes_data};

  always_comb begin
    case (word_phase)
      3'd0:    modes_selected = modes_padded[159:128];
      3'd1:    modes_selected = modes_padded[127:96];
      3'd2:    modes_selected = modes_padded[95:64];
      3'd3:    modes_selected = modes_padded[63:32];
      default: modes_selected = modes_padded[31:0];
    endcase
  end

  // Void the open window on a front-end reset, and the window of a step fired while the front end is in reset
  // fe_crossing drops a marker of such a cycle, so no window opens for it.
  assign window_exists = window_open | pulse_closed | modes_closed | (pulse_count != 10'd0) | (message_count != 6'd0) | (word_phase != 3'd0);
  assign void_window = fe_in_reset & (window_exists | marker_send);

  // Hand the window over when both end entries are in
  assign both_closed = pulse_closed & modes_closed & ~fe_in_reset;
  assign bank_free = ~processing_busy | processing_done;

  assign windows_idle = ~marker_send & ~window_open & ~processing_busy & ~pulse_closed & ~modes_closed;

  // Window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      pulse_count <= '0;
      message_count <= '0;
      word_phase <= '0;
      word_address <= '0;
      pulse_closed <= 1'b0;
      modes_closed <= 1'b0;
      window_open <= 1'b0;
    end else if (fe_in_reset || both_closed) begin
      pulse_count <= '0;
      message_count <= '0;
      word_phase <= '0;
      word_address <= '0;
      pulse_closed <= 1'b0;
      modes_closed <= 1'b0;
      window_open <= marker_send & ~fe_in_reset;
      if (both_closed && bank_free) begin
        write_bank <= ~write_bank;
      end
    end else begin
      if (marker_send) begin
        window_open <= 1'b1;
      end
      if (pulse_pop && pulse_is_end) begin
        pulse_closed <= 1'b1;
      end
      if (pulse_store) begin
        pulse_count <= pulse_count + 10'd1;
      end
      if (modes_valid && modes_ready && modes_is_end) begin
        modes_closed <= 1'b1;
      end
      if (modes_word) begin
        word_address <= word_address + 8'd1;
        if (word_phase == 3'd4) begin
          word_phase <= 3'd0;
          message_count <= message_count + 6'd1;
        end else begin
          word_phase <= word_phase + 3'd1;
        end
      end
    end
  end

  // Memory writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_write_enable <= 1'b0;
      pulse_write_bank <= 1'b0;
      pulse_write_address <= '0;
      pulse_write_data <= '0;
      modes_write_enable <= 1'b0;
      modes_write_bank <= 1'b0;
      modes_write_address <= '0;
      modes_write_data <= '0;
    end else begin
      pulse_write_enable <= pulse_store;
      pulse_write_bank <= write_bank;
      pulse_write_address <= pulse_count[8:0];
      pulse_write_data <= pulse_data;
      modes_write_enable <= modes_word;
      modes_write_bank <= write_bank;
      modes_write_address <= word_address;
      modes_write_data <= modes_selected;
    end
  end

  // Processing hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing_busy <= 1'b0;
      window_closed <= 1'b0;
      window_bank <= 1'b0;
      window_pulse_count <= '0;
      window_message_count <= '0;
    end else begin
      window_closed <= both_closed & bank_free;
      if (both_closed && bank_free) begin
        processing_busy <= 1'b1;
        window_bank <= write_bank;
        window_pulse_count <= pulse_count;
        window_message_count <= message_count;
      end else if (processing_done) begin
        processing_busy <= 1'b0;
      end
    end
  end

  // Status strobes
  // Lost entries can coincide, so they queue in a small counter and leave one strobe a cycle.
  assign window_dropped = both_closed & ~bank_free;
  assign overflow_events = 3'(pulse_lost) + 3'(modes_lost) + 3'(window_dropped) + 3'(record_lost);

  assign overflow_total = {1'b0, overflow_pending} + {1'b0, overflow_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_voided <= 1'b0;
      window_overflow <= 1'b0;
      overflow_pending <= '0;
    end else begin
      window_voided <= void_window;
      window_overflow <= overflow_total != 4'd0;
      if (overflow_total > 4'd7) begin
        overflow_pending <= 3'd7;
      end else if (overflow_total != 4'd0) begin
        overflow_pending <= 3'(overflow_total - 4'd1);
      end else begin
        overflow_pending <= '0;
      end
    end
  end

endmodule
