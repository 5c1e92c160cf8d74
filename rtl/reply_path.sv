// Core reply path

module reply_path
  import citrine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  config_t      cfg,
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

  // Interrogation
  output logic         marker_send,
  output logic [4:0]   xmtr_step,
  output logic         xmtr_trigger,

  // Reply stream to association
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic         reply_scan_end,
  output logic         reply_kind,
  output logic [13:0]  reply_range,
  output logic         reply_alt_valid,
  output logic [15:0]  reply_altitude,
  output logic         reply_bearing_valid,
  output logic [6:0]   reply_bearing,
  output logic [23:0]  reply_address,

  // Reply reports to host_link
  output logic         reply_report_valid,
  input  logic         reply_report_ready,
  output logic [7:0]   reply_report_type,
  output logic [2:0]   reply_report_length,
  output logic [159:0] reply_report_payload,

  // Status to host_link
  output logic         window_voided,
  output logic         window_overflow,
  output logic         reply_filed,
  output logic         window_open,

  // u_pulse_list_0 port 0
  output logic         pulse_list_0_enable,
  output logic         pulse_list_0_write,
  output logic [8:0]   pulse_list_0_address,
  output logic [31:0]  pulse_list_0_write_data,
  input  logic [31:0]  pulse_list_0_read_data,

  // u_pulse_list_1 port 0
  output logic         pulse_list_1_enable,
  output logic         pulse_list_1_write,
  output logic [8:0]   pulse_list_1_address,
  output logic [31:0]  pulse_list_1_write_data,
  input  logic [31:0]  pulse_list_1_read_data,

  // u_modes_buf_0 port 0
  output logic         modes_buf_0_enable,
  output logic         modes_buf_0_write,
  output logic [7:0]   modes_buf_0_address,
  output logic [31:0]  modes_buf_0_write_data,
  input  logic [31:0]  modes_buf_0_read_data,

  // u_modes_buf_1 port 0
  output logic         modes_buf_1_enable,
  output logic         modes_buf_1_write,
  output logic [7:0]   modes_buf_1_address,
  output logic [31:0]  modes_buf_1_write_data,
  input  logic [31:0]  modes_buf_1_read_data,

  // u_modec_list port 0
  output logic         modec_list_enable,
  output logic         modec_list_write,
  output logic [7:0]   modec_list_address,
  output logic [31:0]  modec_list_write_data,
  input  logic [31:0]  modec_list_read_data
);

  logic         windows_idle;
  logic         scan_end;

  logic         pulse_write_enable;
  logic         pulse_write_bank;
  logic [8:0]   pulse_write_address;
  logic [31:0]  pulse_write_data;
  logic         modes_write_enable;
  logic         modes_write_bank;
  logic [7:0]   modes_write_address;
  logic [31:0]  modes_write_data;

  logic         window_closed;
  logic         window_bank;
  logic [9:0]   window_pulse_count;
  logic [5:0]   window_message_count;
  logic         processing_done;
  logic         record_lost;

  logic         pulse_read_enable;
  logic [8:0]   pulse_read_address;
  logic [31:0]  pulse_read_data;
  logic [31:0]  pulse_list_0_captured;
  logic [31:0]  pulse_list_1_captured;

  logic         record_write_enable;
  logic [7:0]   record_write_address;
  logic [31:0]  record_write_data;
  logic         record_read_enable;
  logic [7:0]   record_read_address;
  logic [31:0]  record_read_data;
  logic         framing_done;
  logic [5:0]   record_count;
  logic         degarbling_done;

  logic         modes_read_enable;
  logic [7:0]   modes_read_address;
  logic [31:0]  modes_read_data;
  logic [31:0]  modes_buf_0_captured;
  logic [31:0]  modes_buf_1_captured;

  logic         modec_item_valid;
  logic         modec_item_ready;
  logic [7:0]   modec_item_report_type;
  logic [2:0]   modec_item_report_length;
  logic [159:0] modec_item_report_payload;
  logic         modec_item_pass;
  logic         modec_item_kind;
  logic [13:0]  modec_item_range;
  logic         modec_item_alt_valid;
  logic [15:0]  modec_item_altitude;
  logic         modec_item_bearing_valid;
  logic [6:0]   modec_item_bearing;
  logic [23:0]  modec_item_address;

  logic         modes_item_valid;
  logic         modes_item_ready;
  logic [7:0]   modes_item_report_type;
  logic [2:0]   modes_item_report_length;
  logic [159:0] modes_item_report_payload;
  logic         modes_item_pass;
  logic         modes_item_kind;
  logic [13:0]  modes_item_range;
  logic         modes_item_alt_valid;
  logic [15:0]  modes_item_altitude;
  logic         modes_item_bearing_valid;
  logic [6:0]   modes_item_bearing;
  logic [23:0]  modes_item_address;

  // Interrogation steps
  interrogation_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .windows_idle (windows_idle),
    .marker_send  (marker_send),
    .xmtr_step    (xmtr_step),
    .xmtr_trigger (xmtr_trigger),
    .scan_end     (scan_end)
  );

  // Window lists
  list_writer u_list_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fe_in_reset          (fe_in_reset),
    .pulse_valid          (pulse_valid),
    .pulse_ready          (pulse_ready),
    .pulse_is_end         (pulse_is_end),
    .pulse_data           (pulse_data),
    .modes_valid          (modes_valid),
    .modes_ready          (modes_ready),
    .modes_is_end         (modes_is_end),
    .modes_data           (modes_data),
    .marker_send          (marker_send),
    .pulse_write_enable   (pulse_write_enable),
    .pulse_write_bank     (pulse_write_bank),
    .pulse_write_address  (pulse_write_address),
    .pulse_write_data     (pulse_write_data),
    .modes_write_enable   (modes_write_enable),
    .modes_write_bank     (modes_write_bank),
    .modes_write_address  (modes_write_address),
    .modes_write_data     (modes_write_data),
    .window_closed        (window_closed),
    .window_bank          (window_bank),
    .window_pulse_count   (window_pulse_count),
    .window_message_count (window_message_count),
    .processing_done      (processing_done),
    .record_lost          (record_lost),
    .window_open          (window_open),
    .windows_idle         (windows_idle),
    .window_voided        (window_voided),
    .window_overflow      (window_overflow)
  );

  // Pulse list ports, writer first
  // The writer and the framer never address the same list, so the priority only orders the mux.
  sram_port #(.ADDRESS_BITS(9)) u_pulse_list_0_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_enable        (pulse_write_enable & ~pulse_write_bank),
    .a_write         (1'b1),
    .a_address       (pulse_write_address),
    .a_write_data    (pulse_write_data),
    .b_enable        (pulse_read_enable & ~window_bank),
    .b_write         (1'b0),
    .b_address       (pulse_read_address),
    .b_write_data    (32'd0),
    .sram_enable     (pulse_list_0_enable),
    .sram_write      (pulse_list_0_write),
    .sram_address    (pulse_list_0_address),
    .sram_write_data (pulse_list_0_write_data),
    .sram_read_data  (pulse_list_0_read_data),
    .read_data       (pulse_list_0_captured)
  );

  sram_port #(.ADDRESS_BITS(9)) u_pulse_list_1_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_enable        (pulse_write_enable & pulse_write_bank),
    .a_write         (1'b1),
    .a_address       (pulse_write_address),
    .a_write_data    (pulse_write_data),
    .b_enable        (pulse_read_enable & window_bank),
    .b_write         (1'b0),
    .b_address       (pulse_read_address),
    .b_write_data    (32'd0),
    .sram_enable     (pulse_list_1_enable),
    .sram_write      (pulse_list_1_write),
    .sram_address    (pulse_list_1_address),
    .sram_write_data (pulse_list_1_write_data),
    .sram_read_data  (pulse_list_1_read_data),
    .read_data       (pulse_list_1_captured)
  );

  assign pulse_read_data = window_bank ? pulse_list_1_captured : pulse_list_0_captured;

  // Mode S buffer ports, writer first
  sram_port #(.ADDRESS_BITS(8)) u_modes_buf_0_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_enable        (modes_write_enable & ~modes_write_bank),
    .a_write         (1'b1),
    .a_address       (modes_write_address),
    .a_write_data    (modes_write_data),
    .b_enable        (modes_read_enable & ~window_bank),
    .b_write         (1'b0),
    .b_address       (modes_read_address),
    .b_write_data    (32'd0),
    .sram_enable     (modes_buf_0_enable),
    .sram_write      (modes_buf_0_write),
    .sram_address    (modes_buf_0_address),
    .sram_write_data (modes_buf_0_write_data),
    .sram_read_data  (modes_buf_0_read_data),
    .read_data       (modes_buf_0_captured)
  );

  sram_port #(.ADDRESS_BITS(8)) u_modes_buf_1_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_enable        (modes_write_enable & modes_write_bank),
    .a_write         (1'b1),
    .a_address       (modes_write_address),
    .a_write_data    (modes_write_data),
    .b_enable        (modes_read_enable & window_bank),
    .b_write         (1'b0),
    .b_address       (modes_read_address),
    .b_write_data    (32'd0),
    .sram_enable     (modes_buf_1_enable),
    .sram_write      (modes_buf_1_write),
    .sram_address    (modes_buf_1_address),
    .sram_write_data (modes_buf_1_write_data),
    .sram_read_data  (modes_buf_1_read_data),
    .read_data       (modes_buf_1_captured)
  );

  assign modes_read_data = window_bank ? modes_buf_1_captured : modes_buf_0_captured;

  // Mode C reply list port, framer writes first
  // Framing and degarbling of one window run one after the other, so the two never meet.
  sram_port #(.ADDRESS_BITS(8)) u_modec_list_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .a_enable        (record_write_enable),
    .a_write         (1'b1),
    .a_address       (record_write_address),
    .a_write_data    (record_write_data),
    .b_enable        (record_read_enable),
    .b_write         (1'b0),
    .b_address       (record_read_address),
    .b_write_data    (32'd0),
    .sram_enable     (modec_list_enable),
    .sram_write      (modec_list_write),
    .sram_address    (modec_list_address),
    .sram_write_data (modec_list_write_data),
    .sram_read_data  (modec_list_read_data),
    .read_data       (record_read_data)
  );

  // Framing, degarbling and Mode S decoding run in turn on each closed window
  modec_framer u_framer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg                  (cfg),
    .start                (window_closed),
    .pulse_count          (window_pulse_count),
    .pulse_read_enable    (pulse_read_enable),
    .pulse_read_address   (pulse_read_address),
    .pulse_read_data      (pulse_read_data),
    .record_write_enable  (record_write_enable),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .done                 (framing_done),
    .record_count         (record_count),
    .record_lost          (record_lost)
  );

  degarbler u_degarbler (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .start                     (framing_done),
    .record_count              (record_count),
    .record_read_enable        (record_read_enable),
    .record_read_address       (record_read_address),
    .record_read_data          (record_read_data),
    .modec_item_valid          (modec_item_valid),
    .modec_item_ready          (modec_item_ready),
    .modec_item_report_type    (modec_item_report_type),
    .modec_item_report_length  (modec_item_report_length),
    .modec_item_report_payload (modec_item_report_payload),
    .modec_item_pass           (modec_item_pass),
    .modec_item_kind           (modec_item_kind),
    .modec_item_range          (modec_item_range),
    .modec_item_alt_valid      (modec_item_alt_valid),
    .modec_item_altitude       (modec_item_altitude),
    .modec_item_bearing_valid  (modec_item_bearing_valid),
    .modec_item_bearing        (modec_item_bearing),
    .modec_item_address        (modec_item_address),
    .done                      (degarbling_done)
  );

  modes_reader u_modes_reader (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .start                     (degarbling_done),
    .message_count             (window_message_count),
    .modes_read_enable         (modes_read_enable),
    .modes_read_address        (modes_read_address),
    .modes_read_data           (modes_read_data),
    .modes_item_valid          (modes_item_valid),
    .modes_item_ready          (modes_item_ready),
    .modes_item_report_type    (modes_item_report_type),
    .modes_item_report_length  (modes_item_report_length),
    .modes_item_report_payload (modes_item_report_payload),
    .modes_item_pass           (modes_item_pass),
    .modes_item_kind           (modes_item_kind),
    .modes_item_range          (modes_item_range),
    .modes_item_alt_valid      (modes_item_alt_valid),
    .modes_item_altitude       (modes_item_altitude),
    .modes_item_bearing_valid  (modes_item_bearing_valid),
    .modes_item_bearing        (modes_item_bearing),
    .modes_item_address        (modes_item_address),
    .done                      (processing_done)
  );

  // Replies in window order, then the scan end
  reply_merge u_reply_merge (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .cfg                       (cfg),
    .modec_item_valid          (modec_item_valid),
    .modec_item_ready          (modec_item_ready),
    .modec_item_report_type    (modec_item_report_type),
    .modec_item_report_length  (modec_item_report_length),
    .modec_item_report_payload (modec_item_report_payload),
    .modec_item_pass           (modec_item_pass),
    .modec_item_kind           (modec_item_kind),
    .modec_item_range          (modec_item_range),
    .modec_item_alt_valid      (modec_item_alt_valid),
    .modec_item_altitude       (modec_item_altitude),
    .modec_item_bearing_valid  (modec_item_bearing_valid),
    .modec_item_bearing        (modec_item_bearing),
    .modec_item_address        (modec_item_address),
    .modes_item_valid          (modes_item_valid),
    .modes_item_ready          (modes_item_ready),
    .modes_item_report_type    (modes_item_report_type),
    .modes_item_report_length  (modes_item_report_length),
    .modes_item_report_payload (modes_item_report_payload),
    .modes_item_pass           (modes_item_pass),
    .modes_item_kind           (modes_item_kind),
    .modes_item_range          (modes_item_range),
    .modes_item_alt_valid      (modes_item_alt_valid),
    .modes_item_altitude       (modes_item_altitude),
    .modes_item_bearing_valid  (modes_item_bearing_valid),
    .modes_item_bearing        (modes_item_bearing),
    .modes_item_address        (modes_item_address),
    .scan_end                  (scan_end),
    .reply_valid               (reply_valid),
    .reply_ready               (reply_ready),
    .reply_scan_end            (reply_scan_end),
    .reply_kind                (reply_kind),
    .reply_range               (reply_range),
    .reply_alt_valid           (reply_alt_valid),
    .reply_altitude            (reply_altitude),
    .reply_bearing_valid       (reply_bearing_valid),
    .reply_bearing             (reply_bearing),
    .reply_address             (reply_address),
    .reply_report_valid        (reply_report_valid),
    .reply_report_ready        (reply_report_ready),
    .reply_report_type         (reply_report_type),
    .reply_report_length       (reply_report_length),
    .reply_report_payload      (reply_report_payload),
    .reply_filed               (reply_filed)
  );

endmodule
