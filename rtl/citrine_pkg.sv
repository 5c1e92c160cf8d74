// Citrine-SRP shared definitions

package citrine_pkg;

  // Sizing
  parameter int ASSOC_COMPARATORS = 8;
  parameter int TRACKS = 64;

  // Scan chains per domain
  parameter int SCAN_FE_CHAINS = 12;
  parameter int SCAN_CORE_CHAINS = 24;

  // Listening window
  parameter int WINDOW_EXT = 520;

  // Front-end configuration word
  parameter int FE_CFG_BITS = 50;

  // Host packet types
  parameter logic [7:0] HOST_SYNC = 8'hA5;
  parameter logic [7:0] PACKET_WRITE = 8'h01;
  parameter logic [7:0] PACKET_OWN_ALT = 8'h02;
  parameter logic [7:0] PACKET_ALARM_CLEAR = 8'h03;
  parameter logic [7:0] PACKET_READ = 8'h04;

  // Report types
  parameter logic [7:0] REPORT_SYNC = 8'h5A;
  parameter logic [7:0] REPORT_TRACK = 8'h81;
  parameter logic [7:0] REPORT_ADVISORY = 8'h82;
  parameter logic [7:0] REPORT_CONFIG = 8'h83;
  parameter logic [7:0] REPORT_STATUS = 8'h84;
  parameter logic [7:0] REPORT_MODEC = 8'h85;
  parameter logic [7:0] REPORT_MODES = 8'h86;

  // Register addresses
  parameter logic [31:0] DEVICE_ID = 32'h5352_0001;
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CONTROL = 8'h01;
  parameter logic [7:0] REG_WINDOW_LEN = 8'h02;
  parameter logic [7:0] REG_STEP_INTERVAL = 8'h03;
  parameter logic [7:0] REG_SCAN_STEPS = 8'h04;
  parameter logic [7:0] REG_STEP_POWER = 8'h05;
  parameter logic [7:0] REG_SCAN_PERIOD = 8'h06;
  parameter logic [7:0] REG_AMP_THRESHOLD = 8'h07;
  parameter logic [7:0] REG_PULSE_WIDTH = 8'h08;
  parameter logic [7:0] REG_MODES_THRESHOLD = 8'h09;
  parameter logic [7:0] REG_SENSITIVITY = 8'h0A;
  parameter logic [7:0] REG_GATES = 8'h0B;
  parameter logic [7:0] REG_TRACK_LIMITS = 8'h0C;
  parameter logic [7:0] REG_OWN_ALT = 8'h0D;
  parameter logic [7:0] REG_STATUS_FLAGS = 8'h0E;
  parameter logic [7:0] REG_ASSOC_WAIT_CYCLES = 8'h0F;
  parameter logic [7:0] REG_ASSOC_LOADS = 8'h10;

  // Voted configuration
  typedef struct packed {
    logic run;
    logic reply_reports;
    logic track_reports;
    logic [13:0] window_len;
    logic [19:0] step_interval;
    logic [3:0] scan_steps;
    logic [4:0] step_power_first;
    logic [4:0] step_power_increment;
    logic [23:0] scan_period;
    logic [12:0] amp_threshold;
    logic [4:0] width_min;
    logic [4:0] width_max;
    logic [12:0] modes_threshold;
    logic [2:0] sensitivity;
    logic [7:0] range_gate;
    logic [7:0] alt_gate;
    logic [6:0] bearing_gate;
    logic [3:0] drop_misses;
    logic [3:0] confirm_hits;
    logic signed [15:0] own_altitude;
  } config_t;

  parameter int CONFIG_BITS = $bits(config_t);

  // Reset values of the protected registers
  parameter config_t CONFIG_RESET = '{
    run: 1'b0,
    reply_reports: 1'b0,
    track_reports: 1'b0,
    window_len: 14'd4800,
    step_interval: 20'd40000,
    scan_steps: 4'd4,
    step_power_first: 5'd6,
    step_power_increment: 5'd5,
    scan_period: 24'd800000,
    amp_threshold: 13'd8191,
    width_min: 5'd8,
    width_max: 5'd16,
    modes_threshold: 13'd8191,
    sensitivity: 3'd1,
    range_gate: 8'd16,
    alt_gate: 8'd20,
    bearing_gate: 7'd8,
    drop_misses: 4'd3,
    confirm_hits: 4'd2,
    own_altitude: 16'sd0
  };

  // Front-end configuration, amp_threshold in the low bits
  function automatic logic [FE_CFG_BITS-1:0] fe_config_word(config_t cfg);
    return {cfg.window_len, cfg.modes_threshold, cfg.width_max, cfg.width_min, cfg.amp_threshold};
  endfunction

endpackage
