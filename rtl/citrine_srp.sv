// Citrine-SRP surveillance receive processor

module citrine_srp
  import citrine_pkg::*;
(
  // West: ADC samples
  input  logic                        clk_fe,
  input  logic                        rst_fe_n,
  input  logic [9:0]                  adc_i,
  input  logic [9:0]                  adc_q,
  input  logic [1:0]                  adc_chan,
  input  logic                        adc_valid,
  input  logic [SCAN_FE_CHAINS-1:0]   scan_fe_in,
  output logic [SCAN_FE_CHAINS-1:0]   scan_fe_out,

  // North to south: display bus
  input  logic [71:0]                 bus_in,
  output logic [71:0]                 bus_out,

  // East: clocks, resets and test
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        scan_trigger_fe,
  input  logic                        scan_trigger_core,
  input  logic [SCAN_CORE_CHAINS-1:0] scan_core_in,
  output logic [SCAN_CORE_CHAINS-1:0] scan_core_out,

  // East: host link
  input  logic [31:0]                 host_rx_data,
  input  logic                        host_rx_valid,
  output logic                        host_rx_ready,
  output logic [31:0]                 host_tx_data,
  output logic                        host_tx_valid,
  input  logic                        host_tx_ready,
  output logic                        host_alarm,

  // East: transmitter
  output logic [4:0]                  xmtr_step,
  output logic                        xmtr_trigger
);

  // Scan chains are stitched after synthesis
  assign scan_fe_out = '0;
  assign scan_core_out = '0;

  // Clocks and resets

  logic fe_clk;
  logic core_clk;
  logic fe_rst_n;
  logic core_rst_n;

  clock_controller u_clock_controller_fe (
    .clk_func     (clk_fe),
    .scan_clk     (scan_clk),
    .rst_n        (rst_fe_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger_fe),
    .clk_out      (fe_clk)
  );

  clock_controller u_clock_controller_core (
    .clk_func     (clk_core),
    .scan_clk     (scan_clk),
    .rst_n        (rst_core_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger_core),
    .clk_out      (core_clk)
  );

  reset_sync u_reset_sync_fe (
    .clk       (fe_clk),
    .rst_pin_n (rst_fe_n),
    .scan_mode (scan_mode),
    .rst_n     (fe_rst_n)
  );

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  // Display bus

  bus_pipe u_bus_pipe (
    .clk     (core_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // Front end

  logic                   sample_valid;
  logic [9:0]             sample_i;
  logic [9:0]             sample_q;
  logic [1:0]             sample_chan;
  logic                   sample_set_done;
  logic                   order_error;
  logic                   polar_valid;
  logic [1:0]             polar_chan;
  logic [10:0]            polar_magnitude;
  logic [9:0]             polar_phase;
  logic [13:0]            fe_window_len;
  logic [12:0]            fe_modes_threshold;
  logic [4:0]             fe_width_max;
  logic [4:0]             fe_width_min;
  logic [12:0]            fe_amp_threshold;
  logic                   fe_disagree;
  logic                   fe_window_open;
  logic                   window_start;
  logic                   marker_ignored;
  logic                   modes_end_permit;
  logic [13:0]            tick_rel;
  logic                   tick_in_window;
  logic                   tick_window_end;
  logic [13:0]            tick_t0_rel;
  logic                   tick_t0_in_window;
  logic                   tick_t0_final;
  logic                   tick_sum_valid;
  logic [12:0]            tick_sum;
  logic                   detected_valid;
  logic [13:0]            detected_time;
  logic [4:0]             detected_width;
  logic [5:0]             detected_amplitude;
  logic [15:0]            detected_east_west;
  logic [15:0]            detected_north_south;
  logic                   detected_window_end;
  logic                   pulse_push;
  logic                   pulse_end;
  logic [31:0]            pulse_entry;
  logic                   pulse_full;
  logic                   pulse_lost;
  logic                   modes_push;
  logic                   modes_end;
  logic [158:0]           modes_entry;
  logic                   modes_full;
  logic                   marker;
  logic                   cfg_load;
  logic [FE_CFG_BITS-1:0] cfg_data;
  logic                   core_in_reset;

  adc_input u_adc_input (
    .clk             (fe_clk),
    .rst_n           (fe_rst_n),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .adc_chan        (adc_chan),
    .adc_valid       (adc_valid),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_chan     (sample_chan),
    .sample_set_done (sample_set_done),
    .order_error     (order_error)
  );

  cordic u_cordic (
    .clk             (fe_clk),
    .rst_n           (fe_rst_n),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_chan     (sample_chan),
    .polar_valid     (polar_valid),
    .polar_chan      (polar_chan),
    .polar_magnitude (polar_magnitude),
    .polar_phase     (polar_phase)
  );

  fe_config u_fe_config (
    .clk             (fe_clk),
    .rst_n           (fe_rst_n),
    .cfg_load        (cfg_load),
    .cfg_data        (cfg_data),
    .window_len      (fe_window_len),
    .modes_threshold (fe_modes_threshold),
    .width_max       (fe_width_max),
    .width_min       (fe_width_min),
    .amp_threshold   (fe_amp_threshold),
    .fe_disagree     (fe_disagree)
  );

  window_timer u_window_timer (
    .clk               (fe_clk),
    .rst_n             (fe_rst_n),
    .core_in_reset     (core_in_reset),
    .marker            (marker),
    .window_len        (fe_window_len),
    .sample_set_done   (sample_set_done),
    .polar_valid       (polar_valid),
    .polar_chan        (polar_chan),
    .pulse_end         (pulse_end),
    .modes_end         (modes_end),
    .window_open       (fe_window_open),
    .window_start      (window_start),
    .marker_ignored    (marker_ignored),
    .modes_end_permit  (modes_end_permit),
    .tick_rel          (tick_rel),
    .tick_in_window    (tick_in_window),
    .tick_window_end   (tick_window_end),
    .tick_t0_rel       (tick_t0_rel),
    .tick_t0_in_window (tick_t0_in_window),
    .tick_t0_final     (tick_t0_final)
  );

  pulse_detector u_pulse_detector (
    .clk                  (fe_clk),
    .rst_n                (fe_rst_n),
    .core_in_reset        (core_in_reset),
    .amp_threshold        (fe_amp_threshold),
    .width_min            (fe_width_min),
    .width_max            (fe_width_max),
    .polar_valid          (polar_valid),
    .polar_chan           (polar_chan),
    .polar_magnitude      (polar_magnitude),
    .polar_phase          (polar_phase),
    .tick_rel             (tick_rel),
    .tick_in_window       (tick_in_window),
    .tick_window_end      (tick_window_end),
    .tick_sum_valid       (tick_sum_valid),
    .tick_sum             (tick_sum),
    .detected_valid       (detected_valid),
    .detected_time        (detected_time),
    .detected_width       (detected_width),
    .detected_amplitude   (detected_amplitude),
    .detected_east_west   (detected_east_west),
    .detected_north_south (detected_north_south),
    .detected_window_end  (detected_window_end)
  );

  bearing u_bearing (
    .clk                  (fe_clk),
    .rst_n                (fe_rst_n),
    .core_in_reset        (core_in_reset),
    .detected_valid       (detected_valid),
    .detected_time        (detected_time),
    .detected_width       (detected_width),
    .detected_amplitude   (detected_amplitude),
    .detected_east_west   (detected_east_west),
    .detected_north_south (detected_north_south),
    .detected_window_end  (detected_window_end),
    .pulse_push           (pulse_push),
    .pulse_end            (pulse_end),
    .pulse_entry          (pulse_entry),
    .pulse_full           (pulse_full),
    .pulse_lost           (pulse_lost)
  );

  modes_receiver u_modes_receiver (
    .clk               (fe_clk),
    .rst_n             (fe_rst_n),
    .core_in_reset     (core_in_reset),
    .modes_threshold   (fe_modes_threshold),
    .tick_sum_valid    (tick_sum_valid),
    .tick_sum          (tick_sum),
    .tick_t0_rel       (tick_t0_rel),
    .tick_t0_in_window (tick_t0_in_window),
    .tick_t0_final     (tick_t0_final),
    .window_start      (window_start),
    .modes_end_permit  (modes_end_permit),
    .pulse_push        (pulse_push),
    .pulse_entry       (pulse_entry),
    .modes_push        (modes_push),
    .modes_end         (modes_end),
    .modes_entry       (modes_entry),
    .modes_full        (modes_full)
  );

  // Crossings

  logic                   pulse_valid;
  logic                   pulse_ready;
  logic                   pulse_is_end;
  logic [31:0]            pulse_data;
  logic                   modes_valid;
  logic                   modes_ready;
  logic                   modes_is_end;
  logic [158:0]           modes_data;
  logic                   marker_send;
  logic                   cfg_send;
  logic                   cfg_busy;
  logic [FE_CFG_BITS-1:0] cfg_word;
  logic                   fe_alarm;
  logic                   fe_in_reset;

  fe_crossing u_fe_crossing (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .pulse_push    (pulse_push),
    .pulse_end     (pulse_end),
    .pulse_entry   (pulse_entry),
    .pulse_full    (pulse_full),
    .modes_push    (modes_push),
    .modes_end     (modes_end),
    .modes_entry   (modes_entry),
    .modes_full    (modes_full),
    .marker        (marker),
    .cfg_load      (cfg_load),
    .cfg_data      (cfg_data),
    .fe_disagree   (fe_disagree),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pulse_valid   (pulse_valid),
    .pulse_ready   (pulse_ready),
    .pulse_is_end  (pulse_is_end),
    .pulse_data    (pulse_data),
    .modes_valid   (modes_valid),
    .modes_ready   (modes_ready),
    .modes_is_end  (modes_is_end),
    .modes_data    (modes_data),
    .marker_send   (marker_send),
    .cfg_send      (cfg_send),
    .cfg_busy      (cfg_busy),
    .cfg_word      (cfg_word),
    .fe_alarm      (fe_alarm),
    .fe_in_reset   (fe_in_reset)
  );

  // Reply path

  config_t      cfg;
  logic         reply_valid;
  logic         reply_ready;
  logic         reply_scan_end;
  logic         reply_kind;
  logic [13:0]  reply_range;
  logic         reply_alt_valid;
  logic [15:0]  reply_altitude;
  logic         reply_bearing_valid;
  logic [6:0]   reply_bearing;
  logic [23:0]  reply_address;
  logic         reply_report_valid;
  logic         reply_report_ready;
  logic [7:0]   reply_report_type;
  logic [2:0]   reply_report_length;
  logic [159:0] reply_report_payload;
  logic         window_voided;
  logic         window_overflow;
  logic         reply_filed;
  logic         window_open;
  logic         pulse_list_0_enable;
  logic         pulse_list_0_write;
  logic [8:0]   pulse_list_0_address;
  logic [31:0]  pulse_list_0_write_data;
  logic [31:0]  pulse_list_0_read_data;
  logic         pulse_list_1_enable;
  logic         pulse_list_1_write;
  logic [8:0]   pulse_list_1_address;
  logic [31:0]  pulse_list_1_write_data;
  logic [31:0]  pulse_list_1_read_data;
  logic         modes_buf_0_enable;
  logic         modes_buf_0_write;
  logic [7:0]   modes_buf_0_address;
  logic [31:0]  modes_buf_0_write_data;
  logic [31:0]  modes_buf_0_read_data;
  logic         modes_buf_1_enable;
  logic         modes_buf_1_write;
  logic [7:0]   modes_buf_1_address;
  logic [31:0]  modes_buf_1_write_data;
  logic [31:0]  modes_buf_1_read_data;
  logic         modec_list_enable;
  logic         modec_list_write;
  logic [7:0]   modec_list_address;
  logic [31:0]  modec_list_write_data;
  logic [31:0]  modec_list_read_data;

  reply_path u_reply_path (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .cfg                     (cfg),
    .fe_in_reset             (fe_in_reset),
    .pulse_valid             (pulse_valid),
    .pulse_ready             (pulse_ready),
    .pulse_is_end            (pulse_is_end),
    .pulse_data              (pulse_data),
    .modes_valid             (modes_valid),
    .modes_ready             (modes_ready),
    .modes_is_end            (modes_is_end),
    .modes_data              (modes_data),
    .marker_send             (marker_send),
    .xmtr_step               (xmtr_step),
    .xmtr_trigger            (xmtr_trigger),
    .reply_valid             (reply_valid),
    .reply_ready             (reply_ready),
    .reply_scan_end          (reply_scan_end),
    .reply_kind              (reply_kind),
    .reply_range             (reply_range),
    .reply_alt_valid         (reply_alt_valid),
    .reply_altitude          (reply_altitude),
    .reply_bearing_valid     (reply_bearing_valid),
    .reply_bearing           (reply_bearing),
    .reply_address           (reply_address),
    .reply_report_valid      (reply_report_valid),
    .reply_report_ready      (reply_report_ready),
    .reply_report_type       (reply_report_type),
    .reply_report_length     (reply_report_length),
    .reply_report_payload    (reply_report_payload),
    .window_voided           (window_voided),
    .window_overflow         (window_overflow),
    .reply_filed             (reply_filed),
    .window_open             (window_open),
    .pulse_list_0_enable     (pulse_list_0_enable),
    .pulse_list_0_write      (pulse_list_0_write),
    .pulse_list_0_address    (pulse_list_0_address),
    .pulse_list_0_write_data (pulse_list_0_write_data),
    .pulse_list_0_read_data  (pulse_list_0_read_data),
    .pulse_list_1_enable     (pulse_list_1_enable),
    .pulse_list_1_write      (pulse_list_1_write),
    .pulse_list_1_address    (pulse_list_1_address),
    .pulse_list_1_write_data (pulse_list_1_write_data),
    .pulse_list_1_read_data  (pulse_list_1_read_data),
    .modes_buf_0_enable      (modes_buf_0_enable),
    .modes_buf_0_write       (modes_buf_0_write),
    .modes_buf_0_address     (modes_buf_0_address),
    .modes_buf_0_write_data  (modes_buf_0_write_data),
    .modes_buf_0_read_data   (modes_buf_0_read_data),
    .modes_buf_1_enable      (modes_buf_1_enable),
    .modes_buf_1_write       (modes_buf_1_write),
    .modes_buf_1_address     (modes_buf_1_address),
    .modes_buf_1_write_data  (modes_buf_1_write_data),
    .modes_buf_1_read_data   (modes_buf_1_read_data),
    .modec_list_enable       (modec_list_enable),
    .modec_list_write        (modec_list_write),
    .modec_list_address      (modec_list_address),
    .modec_list_write_data   (modec_list_write_data),
    .modec_list_read_data    (modec_list_read_data)
  );

  sram_512x32 u_pulse_list_0 (
    .clk           (core_clk),
    .p0_enable     (pulse_list_0_enable),
    .p0_write      (pulse_list_0_write),
    .p0_address    (pulse_list_0_address),
    .p0_write_data (pulse_list_0_write_data),
    .p0_read_data  (pulse_list_0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'd0),
    .p1_read_data  ()
  );

  sram_512x32 u_pulse_list_1 (
    .clk           (core_clk),
    .p0_enable     (pulse_list_1_enable),
    .p0_write      (pulse_list_1_write),
    .p0_address    (pulse_list_1_address),
    .p0_write_data (pulse_list_1_write_data),
    .p0_read_data  (pulse_list_1_read_data),
    .p1_enable     (1'b0),
    .p1_address    (9'd0),
    .p1_read_data  ()
  );

  sram_256x32 u_modes_buf_0 (
    .clk           (core_clk),
    .p0_enable     (modes_buf_0_enable),
    .p0_write      (modes_buf_0_write),
    .p0_address    (modes_buf_0_address),
    .p0_write_data (modes_buf_0_write_data),
    .p0_read_data  (modes_buf_0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (8'd0),
    .p1_read_data  ()
  );

  sram_256x32 u_modes_buf_1 (
    .clk           (core_clk),
    .p0_enable     (modes_buf_1_enable),
    .p0_write      (modes_buf_1_write),
    .p0_address    (modes_buf_1_address),
    .p0_write_data (modes_buf_1_write_data),
    .p0_read_data  (modes_buf_1_read_data),
    .p1_enable     (1'b0),
    .p1_address    (8'd0),
    .p1_read_data  ()
  );

  sram_256x32 u_modec_list (
    .clk           (core_clk),
    .p0_enable     (modec_list_enable),
    .p0_write      (modec_list_write),
    .p0_address    (modec_list_address),
    .p0_write_data (modec_list_write_data),
    .p0_read_data  (modec_list_read_data),
    .p1_enable     (1'b0),
    .p1_address    (8'd0),
    .p1_read_data  ()
  );

  // Association and track file

  logic         assoc_waiting;
  logic         assoc_load;
  logic         track_range_p1_enable;
  logic [7:0]   track_range_p1_address;
  logic [31:0]  track_range_p1_read_data;
  logic         track_alt_p1_enable;
  logic [7:0]   track_alt_p1_address;
  logic [31:0]  track_alt_p1_read_data;
  logic [5:0]   sweep_next_track;
  logic         table_write_valid;
  logic [7:0]   table_write_address;
  logic [31:0]  table_write_data;
  logic         table_entry_freed;
  logic         prediction_done;

  association u_association (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n),
    .cfg                      (cfg),
    .reply_valid              (reply_valid),
    .reply_ready              (reply_ready),
    .reply_scan_end           (reply_scan_end),
    .reply_kind               (reply_kind),
    .reply_range              (reply_range),
    .reply_alt_valid          (reply_alt_valid),
    .reply_altitude           (reply_altitude),
    .reply_bearing_valid      (reply_bearing_valid),
    .reply_bearing            (reply_bearing),
    .reply_address            (reply_address),
    .assoc_waiting            (assoc_waiting),
    .assoc_load               (assoc_load),
    .track_range_p1_enable    (track_range_p1_enable),
    .track_range_p1_address   (track_range_p1_address),
    .track_range_p1_read_data (track_range_p1_read_data),
    .track_alt_p1_enable      (track_alt_p1_enable),
    .track_alt_p1_address     (track_alt_p1_address),
    .track_alt_p1_read_data   (track_alt_p1_read_data),
    .sweep_next_track         (sweep_next_track),
    .table_write_valid        (table_write_valid),
    .table_write_address      (table_write_address),
    .table_write_data         (table_write_data),
    .table_entry_freed        (table_entry_freed),
    .prediction_done          (prediction_done)
  );

  logic         assoc_table_p0_enable;
  logic         assoc_table_p0_write;
  logic [7:0]   assoc_table_p0_address;
  logic [31:0]  assoc_table_p0_write_data;
  logic [31:0]  assoc_table_p0_read_data;
  logic         track_range_p0_enable;
  logic         track_range_p0_write;
  logic [7:0]   track_range_p0_address;
  logic [31:0]  track_range_p0_write_data;
  logic [31:0]  track_range_p0_read_data;
  logic         track_alt_p0_enable;
  logic         track_alt_p0_write;
  logic [7:0]   track_alt_p0_address;
  logic [31:0]  track_alt_p0_write_data;
  logic [31:0]  track_alt_p0_read_data;
  logic         threat_valid;
  logic         threat_ready;
  logic [5:0]   threat_track;
  logic         threat_tested;
  logic [13:0]  threat_range;
  logic [15:0]  threat_range_rate;
  logic         threat_alt_valid;
  logic [15:0]  threat_altitude;
  logic [15:0]  threat_alt_rate;
  logic         threat_busy;
  logic [127:0] advisory_levels;
  logic         track_report_valid;
  logic         track_report_ready;
  logic [7:0]   track_report_type;
  logic [2:0]   track_report_length;
  logic [159:0] track_report_payload;
  logic         status_request;
  logic [6:0]   track_count;
  logic         track_overflow;

  tracker u_tracker (
    .clk                       (core_clk),
    .rst_n                     (core_rst_n),
    .cfg                       (cfg),
    .table_write_valid         (table_write_valid),
    .table_write_address       (table_write_address),
    .table_write_data          (table_write_data),
    .table_entry_freed         (table_entry_freed),
    .sweep_next_track          (sweep_next_track),
    .prediction_done           (prediction_done),
    .assoc_table_p0_enable     (assoc_table_p0_enable),
    .assoc_table_p0_write      (assoc_table_p0_write),
    .assoc_table_p0_address    (assoc_table_p0_address),
    .assoc_table_p0_write_data (assoc_table_p0_write_data),
    .assoc_table_p0_read_data  (assoc_table_p0_read_data),
    .track_range_p0_enable     (track_range_p0_enable),
    .track_range_p0_write      (track_range_p0_write),
    .track_range_p0_address    (track_range_p0_address),
    .track_range_p0_write_data (track_range_p0_write_data),
    .track_range_p0_read_data  (track_range_p0_read_data),
    .track_alt_p0_enable       (track_alt_p0_enable),
    .track_alt_p0_write        (track_alt_p0_write),
    .track_alt_p0_address      (track_alt_p0_address),
    .track_alt_p0_write_data   (track_alt_p0_write_data),
    .track_alt_p0_read_data    (track_alt_p0_read_data),
    .threat_valid              (threat_valid),
    .threat_ready              (threat_ready),
    .threat_track              (threat_track),
    .threat_tested             (threat_tested),
    .threat_range              (threat_range),
    .threat_range_rate         (threat_range_rate),
    .threat_alt_valid          (threat_alt_valid),
    .threat_altitude           (threat_altitude),
    .threat_alt_rate           (threat_alt_rate),
    .threat_busy               (threat_busy),
    .advisory_levels           (advisory_levels),
    .track_report_valid        (track_report_valid),
    .track_report_ready        (track_report_ready),
    .track_report_type         (track_report_type),
    .track_report_length       (track_report_length),
    .track_report_payload      (track_report_payload),
    .status_request            (status_request),
    .track_count               (track_count),
    .track_overflow            (track_overflow)
  );

  sram_256x32 u_assoc_table (
    .clk           (core_clk),
    .p0_enable     (assoc_table_p0_enable),
    .p0_write      (assoc_table_p0_write),
    .p0_address    (assoc_table_p0_address),
    .p0_write_data (assoc_table_p0_write_data),
    .p0_read_data  (assoc_table_p0_read_data),
    .p1_enable     (1'b0),
    .p1_address    (8'd0),
    .p1_read_data  ()
  );

  sram_256x32 u_track_range (
    .clk           (core_clk),
    .p0_enable     (track_range_p0_enable),
    .p0_write      (track_range_p0_write),
    .p0_address    (track_range_p0_address),
    .p0_write_data (track_range_p0_write_data),
    .p0_read_data  (track_range_p0_read_data),
    .p1_enable     (track_range_p1_enable),
    .p1_address    (track_range_p1_address),
    .p1_read_data  (track_range_p1_read_data)
  );

  sram_256x32 u_track_alt (
    .clk           (core_clk),
    .p0_enable     (track_alt_p0_enable),
    .p0_write      (track_alt_p0_write),
    .p0_address    (track_alt_p0_address),
    .p0_write_data (track_alt_p0_write_data),
    .p0_read_data  (track_alt_p0_read_data),
    .p1_enable     (track_alt_p1_enable),
    .p1_address    (track_alt_p1_address),
    .p1_read_data  (track_alt_p1_read_data)
  );

  // Threat detection

  logic         advisory_disagree;
  logic         advisory_report_valid;
  logic         advisory_report_ready;
  logic [7:0]   advisory_report_type;
  logic [2:0]   advisory_report_length;
  logic [159:0] advisory_report_payload;

  threat_detector u_threat_detector (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .cfg                     (cfg),
    .threat_valid            (threat_valid),
    .threat_ready            (threat_ready),
    .threat_track            (threat_track),
    .threat_tested           (threat_tested),
    .threat_range            (threat_range),
    .threat_range_rate       (threat_range_rate),
    .threat_alt_valid        (threat_alt_valid),
    .threat_altitude         (threat_altitude),
    .threat_alt_rate         (threat_alt_rate),
    .threat_busy             (threat_busy),
    .advisory_levels         (advisory_levels),
    .advisory_disagree       (advisory_disagree),
    .advisory_report_valid   (advisory_report_valid),
    .advisory_report_ready   (advisory_report_ready),
    .advisory_report_type    (advisory_report_type),
    .advisory_report_length  (advisory_report_length),
    .advisory_report_payload (advisory_report_payload)
  );

  // Host link

  host_link u_host_link (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .host_rx_data            (host_rx_data),
    .host_rx_valid           (host_rx_valid),
    .host_rx_ready           (host_rx_ready),
    .host_tx_data            (host_tx_data),
    .host_tx_valid           (host_tx_valid),
    .host_tx_ready           (host_tx_ready),
    .host_alarm              (host_alarm),
    .cfg                     (cfg),
    .fe_in_reset             (fe_in_reset),
    .cfg_busy                (cfg_busy),
    .cfg_send                (cfg_send),
    .cfg_word                (cfg_word),
    .reply_report_valid      (reply_report_valid),
    .reply_report_ready      (reply_report_ready),
    .reply_report_type       (reply_report_type),
    .reply_report_length     (reply_report_length),
    .reply_report_payload    (reply_report_payload),
    .advisory_report_valid   (advisory_report_valid),
    .advisory_report_ready   (advisory_report_ready),
    .advisory_report_type    (advisory_report_type),
    .advisory_report_length  (advisory_report_length),
    .advisory_report_payload (advisory_report_payload),
    .track_report_valid      (track_report_valid),
    .track_report_ready      (track_report_ready),
    .track_report_type       (track_report_type),
    .track_report_length     (track_report_length),
    .track_report_payload    (track_report_payload),
    .window_voided           (window_voided),
    .window_overflow         (window_overflow),
    .track_overflow          (track_overflow),
    .reply_filed             (reply_filed),
    .track_count             (track_count),
    .status_request          (status_request),
    .assoc_waiting           (assoc_waiting),
    .assoc_load              (assoc_load),
    .window_open             (window_open),
    .advisory_disagree       (advisory_disagree),
    .fe_alarm                (fe_alarm)
  );

endmodule
